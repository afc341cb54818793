rtl/mlse_pkg.sv
rtl/mlse_clock_gate.sv
rtl/mlse_check_armed.sv
rtl/tile_capture.sv
rtl/tile_ctrl.sv
rtl/tile_bm.sv
rtl/tile_acs.sv
rtl/tile_alpha_store.sv
rtl/tile_llr.sv
rtl/tile_llr_store.sv
rtl/tile_adapt_tap.sv
rtl/mlse_tile.sv
rtl/mlse_sync.sv
rtl/mlse_rst_sync.sv
rtl/mlse_dist_input.sv
rtl/mlse_dist_root.sv
rtl/mlse_dist_region.sv
rtl/mlse_dist.sv
rtl/mlse_coll_region.sv
rtl/mlse_coll_centre.sv
rtl/mlse_coll_output.sv
rtl/mlse_coll.sv
rtl/mlse_adapt_levels.sv
rtl/mlse_adapt.sv
rtl/mlse_apb.sv
rtl/mlse_cfg_cdc.sv
rtl/mlse_top.sv
