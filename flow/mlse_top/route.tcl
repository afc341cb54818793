# mlse_top routing on M2 to M7

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 4_cts 1

reserve_routing_capacity
global_route -congestion_report_file $::env(FLOW_OUT)/reports/5_route.congestion.rpt
estimate_parasitics -global_routing
set aim [balance_clock 5_global_route_pads pad]
estimate_parasitics -global_routing
balance_clock 5_global_route size $aim
estimate_parasitics -global_routing
report_stage 5_global_route
report_tile_pins 5_global_route
report_clock_pins 5_global_route

# Repair on global routes
# Only timing is repaired here. A repair_design on the routes' values took
# 47,000 buffers for 11,000 "long wires" and left no route through the
# corner, and with -max_wire_length 1000 it still took 49,751, after which
# setup missed by 291 ps.
repair_timing -setup -setup_margin 5
repair_hold 6
join_regions
detailed_placement
check_placement
global_route

# The tiles' M4 pins keep the tile's own track grid, which the top's M4
# tracks miss once a tile is placed on the row grid or mirrored, and the
# router found no access to 5,894 of them. Tracks may move to the pins.
detailed_route -output_drc $::env(FLOW_OUT)/reports/route_drc.rpt -droute_end_iter 64 -spread_off_track
wiring_faults

# Repair on extracted wires
# Hold missed by 7 ps after extraction where the global routes' values had
# met it with 6 ps in hand.
with_hold_cells repair_extracted_timing -skip_design -hold_margin 2 \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] -route_args {-droute_end_iter 64}

save_stage 5_route
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route
report_tile_pins 5_route
report_clock_pins 5_route
