# mlse_tile fill and final database

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_route 1

filler_placement $fill_cells
global_connect
check_placement

save_stage 6_final
write_verilog $::env(FLOW_OUT)/6_final.v
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/mlse_tile.lef
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 6_final
report_recursion 6_final
