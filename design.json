{
  "top": "mlse_top",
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
    "rtl/mlse_tile.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_rst_sync.sv",
    "rtl/mlse_dist_input.sv",
    "rtl/mlse_dist_root.sv",
    "rtl/mlse_dist_region.sv",
    "rtl/mlse_dist.sv",
    "rtl/mlse_coll_region.sv",
    "rtl/mlse_coll_centre.sv",
    "rtl/mlse_coll_output.sv",
    "rtl/mlse_coll.sv",
    "rtl/mlse_adapt_levels.sv",
    "rtl/mlse_adapt.sv",
    "rtl/mlse_apb.sv",
    "rtl/mlse_cfg_cdc.sv",
    "rtl/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.931,
      "target_ns": 0.931
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_top_tb",
    "files": [
      "tb/mlse_bench_pkg.sv",
      "tb/mlse_bench_clocks.sv",
      "tb/mlse_top_tb.sv"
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
      "+test=adapt_p2",
      "+test=adapt_pmax",
      "+test=pos_change",
      "+test=gap_busy",
      "+test=range_ends",
      "+test=resend_stop",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=crossing_resets",
      "+test=apb_collisions"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mlse/core.py",
  "macros": [
    "mlse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/mlse_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llrs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
