# mlse_tile placement and scan chains

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_floorplan
set placement_density 0.68

# First placement, which the chains follow
global_placement -density $placement_density

# Scan chains
# The flops are cut by y into one band of equal count a chain, and each band
# is walked in strips one 5.4 um high, alternately left to right and back,
# so that every link is short.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {round(5.4 * $units)}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set enable_net [port_net scan_en]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $flops $first $last]
    set base [lindex $band 0 2]
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set row [expr {($y - $base) / $strip}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    lassign [link_chain $ordered [port_net scan_in\[$chain\]] $enable_net] net names
    drive_port scan_out\[$chain\] $net
    lappend chains $names
}

set chain_file [open $::env(FLOW_OUT)/scan_chains.txt w]
set index 0
foreach chain $chains {
    puts $chain_file "chain $index [llength $chain]"
    foreach name $chain {
        puts $chain_file "  $name"
    }
    incr index
}
close $chain_file
puts "place: chains of [lmap chain $chains {llength $chain}] flops"

# Every port gets a buffer of its own, so that no pin of the tile meets logic
# directly. The last flop of a chain also drives functional logic.
buffer_ports

# Timing-driven placement
global_placement -timing_driven -incremental -density $placement_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# Landing conditions
# The stage stops on an unconstrained endpoint, a timing loop or a broken
# supply net, so that no broken input reaches the later stages.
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
