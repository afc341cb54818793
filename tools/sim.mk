# Poppy runs of the testbenches, in four states
# Include after tb/bench.mk, whose file lists, run names and run loop these targets use.

POPPY ?= poppy
SIM_DIR ?= build/bench/sim
SIM_THREADS ?= 3
SIM_FLAGS = --timescale 1ns/1ps -Itb --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

# both_resets also starts from a random two-state image of the design
SIM_RANDOM_START = --two-state=random:7 --two-state-scope mlse_top_tb.dut

# A netlist runs with the kit's cell models and -nospecify in place of the RTL list.
XRESET_FILES ?= $(bench_top_rtl)

.PHONY: sim sim-top sim-tile sim-latency sim-xreset

sim: sim-tile sim-top sim-latency sim-xreset

sim-top:
	$(call bench_runs,$(POPPY) sim $(SIM_FLAGS) $(bench_top_rtl) $(bench_common) tb/mlse_top_tb.sv --top mlse_top_tb,$(SIM_DIR)/top,$(BENCH_TOP_RUNS),$(SIM_RANDOM_START))

sim-tile:
	$(call bench_runs,$(POPPY) sim $(SIM_FLAGS) $(bench_tile_rtl) $(bench_common) tb/mlse_tile_tb.sv --top mlse_tile_tb,$(SIM_DIR)/tile,$(BENCH_TILE_RUNS),)

sim-latency:
	$(call bench_runs,$(POPPY) sim $(SIM_FLAGS) $(bench_top_rtl) $(bench_common) tb/mlse_latency_tb.sv --top mlse_latency_tb,$(SIM_DIR)/latency,latency,)

sim-xreset:
	$(call bench_runs,$(POPPY) sim $(SIM_FLAGS) $(XRESET_FILES) $(bench_common) tb/mlse_xreset_tb.sv --top mlse_xreset_tb,$(SIM_DIR)/xreset,xreset,)
