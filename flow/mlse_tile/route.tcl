# mlse_tile routing on M2 to M5

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir .. tools layout_hooks.tcl]
open_stage 4_cts 1

set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $::env(FLOW_OUT)/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route
repair_timing -setup -setup_margin 3
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route

detailed_route -output_drc $::env(FLOW_OUT)/reports/route_drc.rpt -droute_end_iter 64
wiring_faults

# Hold on extracted wires
# Detailed routing took hold from +12 ps to +9.8 ps at FF, under the 10 ps
# that the tile keeps in hand.
unset_dont_use $hold_cells
repair_extracted_timing -skip_design -hold_margin $hold_margin -extract_args \
    [list -ext_model_file $platform_dir/rcx_patterns.rules] -route_args {-droute_end_iter 64}
set_dont_use $hold_cells

save_stage 5_route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route
