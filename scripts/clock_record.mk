# Clock record of a build: the top's and the tile's trees, flat clock paths,
# hold buffers, the top's cells and clock power (make clock-record BUILD=...)

BUILD ?= build
CLOCK_RECORD_OUT ?= $(BUILD)/clock_record
CLOCK_RECORD_THREADS ?= 4
CLOCK_RECORD_BLOCK_MW ?= 226.7

# 0 skips the flat paths or the clock power, for a build without sign-off
# parasitics or power. Any other value runs them, and a missing input fails.
CLOCK_RECORD_FLAT ?= 1
CLOCK_RECORD_POWER ?= 1

.PHONY: clock-record

clock-record:
	@set -e; out=$(CLOCK_RECORD_OUT); mkdir -p $$out; \
	run() { log=$$1; shift; "$$@" > $$log 2>&1 || { echo "clock-record: FAIL, see $$log"; grep -h 'FAIL' $$log; exit 1; }; \
	    grep -q '^PASS' $$log || { echo "clock-record: FAIL, no PASS line in $$log"; exit 1; }; grep -h '^PASS' $$log; }; \
	record_env="CLOCK_BUILD=$(BUILD) CLOCK_OUT=$$out CLOCK_THREADS=$(CLOCK_RECORD_THREADS)"; \
	for corner in SS FF; do \
	    run $$out/top.$$corner.log env $$record_env CLOCK_CORNER=$$corner bash -c '$(call place_and_route,scripts/clock_record_top.tcl,/dev/stdout)'; \
	    run $$out/tile.$$corner.log env $$record_env CLOCK_CORNER=$$corner bash -c '$(call place_and_route,scripts/clock_record_tile.tcl,/dev/stdout)'; \
	done; \
	run $$out/hold.log env $$record_env bash -c '$(call place_and_route,scripts/clock_record_hold.tcl,/dev/stdout)'; \
	skipped=""; \
	if [ "$(CLOCK_RECORD_FLAT)" = 0 ]; then \
	    echo "clock-record: flat paths not run: no sign-off parasitics in $(BUILD) (CLOCK_RECORD_FLAT=0)"; \
	    skipped="$$skipped, flat paths not run"; \
	else for case in setup:SS hold:FF; do \
	    analysis=$${case%:*}; corner=$${case#*:}; \
	    run $$out/flat.$$analysis.log env CHECK_ANALYSIS=$$analysis CLOCK_PATHS=100 CHECK_THREADS=$(CLOCK_RECORD_THREADS) \
	        CHECK_MODE=func CHECK_CORNER=$$corner CHECK_OUT=$$out/flat CHECK_TILE_NETLIST=$(BUILD)/mlse_tile/6_final.v \
	        CHECK_TOP_NETLIST=$(BUILD)/mlse_top/7_eco.v CHECK_TILE_SPEF=$(BUILD)/signoff/mlse_tile/parasitics/$$corner.spef \
	        CHECK_TOP_SPEF=$(BUILD)/signoff/mlse_top/parasitics/$$corner.spef \
	        bash -c '$(call place_and_route,scripts/clock_record_flat.tcl,/dev/stdout)'; \
	done; fi; \
	run $$out/cells.log env CELL_DEFS="$(addprefix $(BUILD)/mlse_top/,3_place.def 4_cts.def 5_route.def 7_eco.def)" \
	    CELL_NETLIST=$(BUILD)/mlse_top/synth.v CELL_TILE_LEF=$(BUILD)/mlse_tile/mlse_tile.lef \
	    openroad -threads $(CLOCK_RECORD_THREADS) -exit scripts/cell_makeup.tcl; \
	if [ "$(CLOCK_RECORD_POWER)" = 0 ]; then \
	    echo "clock-record: clock power not run: no sign-off power in $(BUILD) (CLOCK_RECORD_POWER=0)"; \
	    skipped="$$skipped, clock power not run"; \
	else run $$out/power.log python3 scripts/clock_power.py --build $(BUILD) --block-total-mw $(CLOCK_RECORD_BLOCK_MW); fi; \
	echo "clock-record: tables in $$out$$skipped"
