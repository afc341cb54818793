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
