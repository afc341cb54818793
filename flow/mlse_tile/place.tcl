# mlse_tile placement and scan chains

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_floorplan
set placement_density 0.68

# First placement, which the chains follow
global_placement -density $placement_density
set chains [stitch_chains $scan_chains scan_in\[%d\] scan_out\[%d\] scan_en]
write_chains $::env(FLOW_OUT)/scan_chains.txt $chains
puts "place: chains of [lmap chain $chains {llength $chain}] flops"

# Every port gets a buffer of its own, so that no pin of the tile meets logic
# directly. The last flop of a chain also drives functional logic.
buffer_ports

# Timing-driven placement from there
global_placement -timing_driven -incremental -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# Landing conditions
# The stage stops on an unconstrained endpoint, a timing loop or a supply net
# that is not in one piece, so that no broken input reaches the later stages.
if {![check_setup -unconstrained_endpoints -loops -generated_clocks]} {
    error "place: unconstrained endpoints or timing loops"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "place: supply net $net is not connected"
    }
}

estimate_parasitics -placement
save_stage 3_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(FLOW_OUT)/3_place.v
report_stage 3_place
report_recursion 3_place
