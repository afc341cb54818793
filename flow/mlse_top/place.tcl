# mlse_top placement, scan chains and repair

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 2_floorplan
# The spine is nine tenths empty, yet at 0.55 the corner's logic packed
# into a few bins at half density. At 0.2 the wires grew so long that repair
# took 7,000 more cells and 40% SLVT, and setup missed by 700 ps.
set placement_density 0.35

# The routing stage's reserves, so that the placer's routability pass sees
# the capacity that the router will have
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# First placement, which the chains follow
global_placement -density $placement_density

# Scan chains
# Chain i runs from scan_in[i] through the four chains of u_tile_i, which the
# RTL joins in series, then through a share of the top's flops to
# scan_out[i]. The top's flops are ordered along the spine, from the top of
# the vertical arm round the corner to the end of the horizontal arm, and the
# shares go to the tiles in the order of their last scan pins along that way.
# The output stage's flops, in the foot of a channel, come last.
set outline [[$block getDieAreaPolygon] getPoints]
lassign [lsort -integer -unique [lmap point $outline {lindex $point 0}]] -> notch_x
lassign [lsort -integer -unique [lmap point $outline {lindex $point 1}]] -> notch_y die_top
set spine_left [[lindex [[$block findRegion vertical_arm] getBoundaries] 0] xMin]
set spine_bottom [[lindex [[$block findRegion horizontal_arm] getBoundaries] 0] yMin]
set strip [expr {round(5.4 * $units)}]

proc spine_position {x y} {
    global notch_y die_top spine_left spine_bottom
    set x [expr {max($x, $spine_left)}]
    set y [expr {max($y, $spine_bottom)}]
    if {$y >= $notch_y} {
        return [list [expr {$die_top - $y}] $x]
    }
    list [expr {$die_top - $notch_y + $x - $spine_left}] $y
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$y < $spine_bottom} {
        lappend flops [list $inst [expr {4 * $die_top + $x}] $y]
    } else {
        lappend flops [list $inst {*}[spine_position $x $y]]
    }
}
set flops [lsort -integer -index 1 $flops]
set tiles {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set tile_inst [$block findInst u_tile_$index]
    set pin [$tile_inst findITerm scan_out\[3\]]
    lassign [$pin getAvgXY] -> x y
    lappend tiles [list $index {*}[spine_position $x $y]]
}
set enable_net [port_net scan_en]
set count [llength $flops]
set chains {}
set share 0
foreach entry [lsort -integer -index 1 $tiles] {
    set index [lindex $entry 0]
    set part [lrange $flops [expr {$share * $count / $scan_chains}] [expr {($share + 1) * $count / $scan_chains - 1}]]
    incr share
    set base [lindex $part 0 1]
    set keyed {}
    foreach flop $part {
        lassign $flop inst along across
        set band [expr {($along - $base) / $strip}]
        lappend keyed [list $band [expr {$band % 2 ? -$across : $across}] $inst]
    }
    set net [pin_net [$block findInst u_tile_$index] scan_out\[3\]]
    set names {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $entry 2]
        [$inst findITerm SI] connect $net
        [$inst findITerm SE] connect $enable_net
        set net [pin_net $inst QN]
        lappend names [$inst getName]
    }
    drive_port scan_out\[$index\] $net
    dict set chains $index $names
}

# The chain file lists, for each chain, its tile and then the top's flops
# from the tile's last scan pin to the port.
set chain_file [open $::env(FLOW_OUT)/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
    set names [dict get $chains $index]
    puts $chain_file "chain $index tile u_tile_$index top [llength $names]"
    foreach name $names {
        puts $chain_file "  $name"
    }
}
close $chain_file
puts "place: top flops per chain [lmap index [lsort -integer [dict keys $chains]] {llength [dict get $chains $index]}]"

# Timing-driven placement from there
global_placement -timing_driven -routability_driven -incremental -density $placement_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
join_regions
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
save_stage 3_place
report_stage 3_place

# Congestion and timing on global routes
# The routes are not kept: the routing stage routes again after the tree.
file delete $::env(FLOW_OUT)/reports/3_place.congestion.rpt
global_route -allow_congestion -congestion_report_file $::env(FLOW_OUT)/reports/3_place.congestion.rpt
estimate_parasitics -global_routing
report_stage 3_global_route
report_tile_pins 3_global_route
