# mlse_top fill and final database

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 5_route 1

# Fill
# Each threshold gets its own fill, which keeps its implant layers joined.
filler_placement {DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
global_connect
check_placement

save_stage 6_final
write_verilog $::env(FLOW_OUT)/6_final.v
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/6_final.spef
report_stage 6_final
report_tile_pins 6_final
report_clock_pins 6_final
