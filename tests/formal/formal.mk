# Proofs for the tile's surviving mutants, outside CI (make mutant-proofs).
# Each entry is CONFIG:TASK of an .sby file here. A proof passes only on PASS;
# each bad input must end in FAIL, so a check that can no longer fail is seen.

# The .sby files read the mutated units from build/formal/mutants.
FORMAL_DIR := build/formal
FORMAL_JOBS ?= 4

formal_mutants := base_always base_never level_always level_inverted tag_always pipe_reset base_octet_late never_octet_late
formal_proofs := capture:write_original capture:write_mutant capture:base_always capture:base_never \
	tile_ctrl:tag_always tile_ctrl:level_always tile_ctrl:level_inverted tile_ctrl:pipe_reset
formal_bad := capture:write_shifted capture:write_mutant_shifted capture:base_octet_late capture:never_octet_late \
	tile_ctrl:tag_short_spacing tile_ctrl:level_short_spacing tile_ctrl:inverted_short_spacing tile_ctrl:pipe_wide_check

formal_sources := $(wildcard tests/formal/*.sv tests/formal/*.sby) tests/formal/run_proof.sh rtl/mlse_pkg.sv rtl/mlse_clock_gate.sv \
	rtl/tile_capture.sv rtl/tile_ctrl.sv tb/cells/ICGx2_ASAP7_75t_L.sv

.PHONY: mutant-proofs

$(FORMAL_DIR)/mutants/%.sv: tests/formal/mutate.py rtl/tile_capture.sv rtl/tile_ctrl.sv
	@mkdir -p $(@D)
	python3 tests/formal/mutate.py $* $@

mutant-proofs: $(formal_mutants:%=$(FORMAL_DIR)/mutants/%.sv) $(formal_sources)
	@mkdir -p $(FORMAL_DIR)
	@{ printf '%s PASS\n' $(formal_proofs); printf '%s FAIL\n' $(formal_bad); } | tr ':' ' ' \
		| xargs -P $(FORMAL_JOBS) -L 1 sh -c 'tests/formal/run_proof.sh $$0 $$1 $$2 $(FORMAL_DIR)' \
		| sort > $(FORMAL_DIR)/results.txt
	@cat $(FORMAL_DIR)/results.txt
	@test $$(wc -l < $(FORMAL_DIR)/results.txt) -eq $(words $(formal_proofs) $(formal_bad)) \
		|| { echo "mutant-proofs: a run gave no result"; exit 1; }
	@awk '$$2 != $$3 { bad = bad " " $$1 } END { if (bad != "") { print "mutant-proofs: FAIL:" bad; exit 1 } print "mutant-proofs: PASS" }' \
		$(FORMAL_DIR)/results.txt
