# mlse_top placement

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 2_floorplan
set placement_density 0.55

global_placement -timing_driven -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place

# Congestion and timing on global routes
# The routes are not kept: the routing stage routes again after the tree.
# Wires from the spine to the far tiles cross plain channels, so their slew
# at the tile pins rests on the layers that the router gives them, and only
# this estimate shows it.
global_route -allow_congestion -congestion_report_file $::env(FLOW_OUT)/reports/3_place.congestion.rpt
estimate_parasitics -global_routing
report_stage 3_global_route
