{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_check_armed.sv",
    "rtl/tile_capture.sv",
    "rtl/tile_ctrl.sv",
    "rtl/tile_bm.sv",
    "rtl/tile_acs.sv",
    "rtl/tile_alpha_store.sv",
    "rtl/tile_llr.sv",
    "rtl/tile_llr_store.sv",
    "rtl/tile_adapt_tap.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.931,
      "target_ns": 0.931
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "mlse_tile_tb",
    "files": [
      "tb/mlse_bench_pkg.sv",
      "tb/mlse_bench_clocks.sv",
      "tb/mlse_tile_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gap_busy",
      "+test=spacing",
      "+test=ties",
      "+test=reset_mid_block"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mlse/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mlse_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
