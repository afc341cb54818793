# Sample store against release 1.0.1's, on random streams, at block lengths
# whose ring size leaves each remainder mod 3 that the rotation depends on

CAPTURE_COMPARE_DIR ?= build/capture_compare
CAPTURE_BEFORE_COMMIT ?= 5eb3b6f
CAPTURE_COMPARE_LENGTHS ?= 112 128 192
CAPTURE_COMPARE_SEED ?= 1

capture_compare_sources := rtl/mlse_clock_gate.sv rtl/mlse_check_armed.sv rtl/tile_capture.sv \
	tb/cells/ICGx2_ASAP7_75t_L.sv tests/capture_compare/capture_compare_tb.sv

.PHONY: capture-compare

$(CAPTURE_COMPARE_DIR)/tile_capture_before.sv:
	@mkdir -p $(@D)
	git show $(CAPTURE_BEFORE_COMMIT):rtl/tile_capture.sv | sed 's/^module tile_capture$$/module tile_capture_before/' > $@
	@grep -q '^module tile_capture_before$$' $@ || { rm -f $@; echo "capture-compare: no tile_capture in $(CAPTURE_BEFORE_COMMIT)"; exit 1; }

capture-compare: $(CAPTURE_COMPARE_DIR)/tile_capture_before.sv
	@failed=""; \
	for length in $(CAPTURE_COMPARE_LENGTHS); do \
		dir=$(CAPTURE_COMPARE_DIR)/L$$length; \
		mkdir -p $$dir; \
		sed "s/\(BLOCK_LEN *= *\)[0-9]*/\1$$length/" rtl/mlse_pkg.sv > $$dir/mlse_pkg.sv; \
		grep -q "BLOCK_LEN *= *$$length\b" $$dir/mlse_pkg.sv || { echo "capture-compare: no BLOCK_LEN in rtl/mlse_pkg.sv"; exit 1; }; \
		$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) \
			--top-module capture_compare_tb --Mdir $$dir/obj -o ../capture_compare \
			$$dir/mlse_pkg.sv $(capture_compare_sources) $(CAPTURE_COMPARE_DIR)/tile_capture_before.sv \
			> $$dir/build.log 2>&1 || { tail -n 30 $$dir/build.log; exit 1; }; \
		$$dir/capture_compare +verilator+seed+$(CAPTURE_COMPARE_SEED) > $$dir/run.log 2>&1; \
		status=$$?; \
		grep '^capture compare:' $$dir/run.log || echo "capture compare: L = $$length gave no figures"; \
		if [ $$status -ne 0 ] || ! grep -q '^CAPTURE COMPARE PASS$$' $$dir/run.log; then failed="$$failed $$length"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "capture-compare: FAIL at L =$$failed"; exit 1; fi; \
	echo "capture-compare: PASS"
