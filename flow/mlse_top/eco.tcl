# mlse_top ECO: timing repair and router violations on the routed top

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 6_final 1
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

proc slack_figures {stage} {
    foreach corner {ss ff} {
        puts [format "eco: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner \
                  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    puts [format "eco: %s setup TNS %.1f ps on %d endpoints" $stage \
              [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
}
slack_figures 6_final

# Router violations as routed
# Every signal net that the router's own check names is routed again.
proc violation_nets {report} {
    set nets [dict create]
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            dict set nets $name 1
        }
    }
    close $channel
    set block [ord::get_db_block]
    set found {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: net $name of $report is not in the design"
        }
        if {![$net isSpecial]} {
            lappend found $net
        }
    }
    return $found
}
detailed_route -check_only -output_drc $::env(FLOW_OUT)/reports/6_final.drc.rpt
set block [ord::get_db_block]
set reroute [dict create]
foreach net [violation_nets $::env(FLOW_OUT)/reports/6_final.drc.rpt] {
    dict set reroute [$net getName] 1
}
puts "eco: 6_final router check names [dict size $reroute] signal nets"

# Cells and nets as routed
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}
set routed_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set routed_nets [$net getName] [net_pins $net]
}

# Inner corner
# The gcells at the notch's inner corner lie half outside the die, and the
# global routes led more wires through them than their tracks hold. The
# router left shorts there in every start, also with the cells within 2 um
# moved out, so the capacity round the corner is halved and every net whose
# guides cross it is routed again.
set units [$block getDbUnitsPerMicron]
set root_box [lindex [[$block findRegion root] getBoundaries] 0]
set corner_x [expr {[$root_box xMax] / double($units)}]
set corner_y [expr {[$root_box yMax] / double($units)}]
set reach 1.5
set corner_boxes [list \
    [list [expr {$corner_x - $reach}] [expr {$corner_y - $reach}] [expr {$corner_x + $reach}] $corner_y] \
    [list [expr {$corner_x - $reach}] $corner_y $corner_x [expr {$corner_y + $reach}]]]
foreach box $corner_boxes {
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set_global_routing_region_adjustment $box -layer $layer -adjustment 0.5
    }
}
set x0 [expr {round(($corner_x - $reach) * $units)}]
set y0 [expr {round(($corner_y - $reach) * $units)}]
set x1 [expr {round(($corner_x + $reach) * $units)}]
set y1 [expr {round(($corner_y + $reach) * $units)}]
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            dict set reroute [$net getName] 1
            incr crossing
            break
        }
    }
}
if {$crossing == 0} {
    error "eco: no guides cross the inner corner, the database holds no guides"
}
puts "eco: $crossing nets cross the inner corner"

remove_fillers
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -start_incremental

# Pins on the left edge's straps
# The pin placer put the clock's, resets' and APB groups in one run each and
# so laid some pins across the M6 pairs, which reach the die's edge. Those
# pins move to the nearest free slot of the pins' own 0.128 um step, 0.3 um
# clear of both straps of a pair, as the floorplan meant them to be.
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set clearance [expr {round(0.3 * $units)}]
set spans {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin]} {
                lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
    }
}

proc on_strap {spans y0 y1} {
    foreach span $spans {
        if {$y1 > [lindex $span 0] && $y0 < [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

set edge_pins {}
set taken [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin]} {
                lappend edge_pins [list $bterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict set taken [expr {([$box yMin] + [$box yMax]) / 2}] 1
            }
        }
    }
}
set pin_step [expr {round(0.128 * $units)}]
set moved_pins 0
foreach entry $edge_pins {
    lassign $entry bterm x0 y0 x1 y1
    if {![on_strap $spans $y0 $y1]} continue
    set centre [expr {($y0 + $y1) / 2}]
    set half [expr {($y1 - $y0) / 2}]
    set width [expr {$x1 - $x0}]
    for {set step 1} {$step < 200} {incr step} {
        set slot NULL
        foreach candidate [list [expr {$centre - $step * $pin_step}] [expr {$centre + $step * $pin_step}]] {
            if {![dict exists $taken $candidate] && ![on_strap $spans [expr {$candidate - $half}] [expr {$candidate + $half}]]} {
                set slot $candidate
                break
            }
        }
        if {$slot ne "NULL"} break
    }
    if {$slot eq "NULL"} {
        error "eco: no free slot near pin [$bterm getName]"
    }
    dict unset taken $centre
    dict set taken $slot 1
    place_pin -pin_name [$bterm getName] -layer M6 -placed_status \
        -location [list [expr {($x0 + $width / 2.0) / $units}] [expr {$slot / double($units)}]] \
        -pin_size [list [expr {$width / double($units)}] [expr {2.0 * $half / $units}]]
    puts [format "eco: pin %s from %.3f to %.3f um" [$bterm getName] [expr {$centre / double($units)}] [expr {$slot / double($units)}]]
    dict set reroute [[$bterm getNet] getName] 1
    incr moved_pins
}
puts "eco: $moved_pins pins moved off the left edge's straps"

# Timing repair
# No threshold swaps, so that the top's SLVT share stays where routing left
# it. Hold is repaired at FF to the routing stage's margin.
repair_timing -setup -setup_margin 10 -skip_vt_swap
repair_timing -hold -hold_margin 6
join_regions

# New and resized cells
set changed [dict create]
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} {
        incr added
    } elseif {[dict get $routed_cells $name] eq [[$inst getMaster] getName]} {
        continue
    }
    dict set changed $name 1
}

# Only these move.
set held [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
    set inst
}]
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Their nets, nets whose pins changed and those named above lose their wires.
set touched $reroute
foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $added cells added, [expr {[dict size $changed] - $added}] resized, $rerouted nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(FLOW_OUT)/reports/7_eco_route.drc.rpt -droute_end_iter 64 -spread_off_track \
    -droute_time_limit 900
puts "eco: check_wiring faults [check_wiring]"

# Repair on extracted wires
# After the first repair kernel[8] still missed by 11 ps on a carry chain of
# nine full adders whose last gate drives a long wire. That repair had
# estimated the wire at -2 ps and stopped there.
repair_routed_timing -skip_design -setup_margin 5 -hold_margin 6 -repair_args {-skip_vt_swap} \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args {-droute_end_iter 64 -droute_time_limit 600}
puts "eco: check_wiring faults after the repair [check_wiring]"

# Fill
filler_placement {DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# The router's check on the filled layout
detailed_route -check_only -output_drc $::env(FLOW_OUT)/reports/7_eco.drc.rpt
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
slack_figures 7_eco

save_stage 7_eco
write_verilog $::env(FLOW_OUT)/7_eco.v
write_spef $::env(FLOW_OUT)/7_eco.spef
report_stage 7_eco
report_tile_pins 7_eco
report_clock_pins 7_eco
