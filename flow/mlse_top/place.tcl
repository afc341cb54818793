# mlse_top placement, scan chains and repair

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 2_floorplan
# The spine is nine tenths empty, yet at 0.55 the corner's logic packed
# into a few bins at half density. At 0.2 the wires grew so long that repair
# took 7,000 more cells and 40% SLVT, and setup missed by 700 ps.
set placement_density 0.35

# The routing stage's reserves, so that the placer's routability pass sees
# the capacity that the router will have
reserve_routing_capacity
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# First placement, which the chains follow
global_placement -density $placement_density

# Scan chains
# Chain i runs from scan_in[i] through u_tile_i's four chains, which the RTL
# joins in series, then through a share of the top's flops to scan_out[i].
# The top's flops are ordered along the spine, and the shares go to the tiles
# in the order of their last scan pins along it. The output stage's flops
# come last. The flops of apb_pclk ride at the tails of the chains that
# scan_pclk_chains names, half on each, behind a lock-up latch, so that no
# chain crosses between the clocks more than once.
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

# Flops of a share in bands across the spine, each band turning back
proc band_order {part} {
    global strip
    set base [lindex $part 0 1]
    set keyed {}
    foreach flop $part {
        lassign $flop inst along across
        set band [expr {($along - $base) / $strip}]
        lappend keyed [list $band [expr {$band % 2 ? -$across : $across}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set core_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$y < $spine_bottom} {
        set flop [list $inst [expr {4 * $die_top + $x}] $y]
    } else {
        set flop [list $inst {*}[spine_position $x $y]]
    }
    if {[clock_port $inst] eq "apb_pclk"} {
        lappend pclk_flops $flop
    } else {
        lappend core_flops $flop
    }
}
set core_flops [lsort -integer -index 1 $core_flops]
set pclk_flops [lsort -integer -index 1 $pclk_flops]
set tiles {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set tile_inst [$block findInst u_tile_$index]
    set pin [$tile_inst findITerm scan_out\[3\]]
    lassign [$pin getAvgXY] -> x y
    lappend tiles [list $index {*}[spine_position $x $y]]
}
set tile_order [lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}]

# Shares
# Every chain takes its even share of all the top's flops. A chain of
# scan_pclk_chains takes its half of apb_pclk's flops in place of as many of
# clk's.
set count [expr {[llength $core_flops] + [llength $pclk_flops]}]
set pclk_parts {}
set pclk_count [llength $pclk_flops]
set pclk_chains [llength $scan_pclk_chains]
set taken 0
foreach index $tile_order {
    if {$index ni $scan_pclk_chains} continue
    set size [expr {$pclk_count / $pclk_chains + ([dict size $pclk_parts] < $pclk_count % $pclk_chains)}]
    dict set pclk_parts $index [lrange $pclk_flops $taken [expr {$taken + $size - 1}]]
    incr taken $size
}
set enable_net [port_net scan_en]
set chains {}
set share 0
set core_taken 0
foreach index $tile_order {
    set size [expr {($share + 1) * $count / $scan_chains - $share * $count / $scan_chains}]
    incr share
    set pclk_part {}
    if {[dict exists $pclk_parts $index]} {
        set pclk_part [dict get $pclk_parts $index]
    }
    set core_size [expr {$size - [llength $pclk_part]}]
    set ordered [band_order [lrange $core_flops $core_taken [expr {$core_taken + $core_size - 1}]]]
    incr core_taken $core_size
    if {[llength $pclk_part] > 0} {
        lappend ordered [lockup_latch scan_lockup_$index [lindex $ordered end]] {*}[band_order $pclk_part]
    }
    lassign [link_chain $ordered [pin_net [$block findInst u_tile_$index] scan_out\[3\]] $enable_net] net names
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

# Timing-driven placement
global_placement -timing_driven -routability_driven -incremental -density $placement_density

# Tile pin repeaters
# Every tile input, and every tile output whose next cell lies far off, gets
# a repeater beside it in the channel, so that the tiles' pins keep the
# 150 ps of slew that their port budgets assume. Left to repair, some LLR
# outputs had their first repeater 125 um away. The repeaters and their nets
# are dont_touch, because repair moved or removed them. Outputs are taken at
# three fifths of the reach to leave room for legalizing in the crowded
# channels, and the pass runs again after repair and after legalizing.
proc repeat_far_tile_pins {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set reach [expr {round(0.6 * $::tile_pin_reach * $units)}]
    set repeaters {}
    set pin_nets {}
    foreach tile_inst [$block getInsts] {
        if {![[$tile_inst getMaster] isBlock]} continue
        set box [$tile_inst getBBox]
        foreach iterm [$tile_inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
            if {[$net isDoNotTouch]} continue
            lassign [$iterm getAvgXY] -> x y
            set nearest 1e12
            set others [expr {[$iterm isOutputSignal] ? [$net getITerms] : [list [$net getFirstOutput]]}]
            foreach other $others {
                if {$other eq $iterm || $other eq "NULL"} continue
                lassign [$other getAvgXY] -> other_x other_y
                set nearest [expr {min($nearest, abs($other_x - $x) + abs($other_y - $y))}]
            }
            foreach bterm [$net getBTerms] {
                set nearest [expr {min($nearest, abs([[$bterm getBBox] xCenter] - $x) + abs([[$bterm getBBox] yCenter] - $y))}]
            }
            if {$nearest >= 1e12} continue
            if {[$iterm isOutputSignal] && $nearest <= $reach} continue
            set driver [$net getFirstOutput]
            if {[$iterm isInputSignal] && $driver ne "NULL" && [string match tile_pin_repeater* [[$driver getInst] getName]]} continue
            set side [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? 1.5 : -1.5}]
            set location [list [expr {$x / double($units) + $side}] [expr {$y / double($units)}]]
            set pin [format %s/%s [$tile_inst getName] [[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                lappend repeaters [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [$net getName] -location $location \
                    -buffer_name tile_pin_repeater -net_name tile_pin_net]
            } else {
                lappend repeaters [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pin] \
                    -location $location -buffer_name tile_pin_repeater -net_name tile_pin_net]
            }
            lappend pin_nets [get_nets -of_objects [get_pins $pin]]
        }
    }
    if {[llength $repeaters] > 0} {
        set_dont_touch $repeaters
        set_dont_touch $pin_nets
    }
    puts "place: [llength $repeaters] tile pin repeaters"
}
repeat_far_tile_pins
join_regions

# Slew is repaired with a fifth of the limit in hand: on run 13's routed
# wires, three pins of long nets into the output stage read up to 360 ps
# where the placement's estimate had kept them under 250.
estimate_parasitics -placement
repair_design -slew_margin 20
repair_timing -setup -setup_margin 10
repeat_far_tile_pins
join_regions
detailed_placement
# The repeaters are held while the placement is improved for wire length:
# left free, it drew u_tile_14/smp_data[151]'s repeater 34 um along the
# channel towards the repair buffer that drives it, 42 um from its pin in
# all, where the channel beside the pin was under a fifth full.
set held_repeaters {}
foreach inst [$block getInsts] {
    if {[string match tile_pin_repeater* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held_repeaters $inst
    }
}
improve_placement
foreach inst $held_repeaters {
    $inst setPlacementStatus PLACED
}
repeat_far_tile_pins
join_regions
detailed_placement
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
