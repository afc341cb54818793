# mlse_top ECO on the routed top

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 6_final 1

# Parasitics as sign-off extracts them
# The router's own extraction read hold at an input register 11.5 ps better
# than sign-off did, so the ECO's hold margin was lost. Each extraction
# writes the routed DEF and extracts it with OpenROAD and the kit's rules.
proc extract_routed {} {
    set def $::env(FLOW_OUT)/reports/7_eco_extract.def
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_BLOCK_LEFS) $::env(TILE_LEF)
    set ::env(EXTRACT_SPEF) $::env(FLOW_OUT)/reports/7_eco_extract.spef
    exec openroad -no_splash -threads 1 -exit flow/lib/extract.tcl >& $::env(FLOW_OUT)/logs/7_eco_extract.log
    read_spef $::env(EXTRACT_SPEF)
    file delete $def
}
extract_routed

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
set drc_report $::env(FLOW_OUT)/reports/6_final.drc.rpt
detailed_route -check_only -output_drc $drc_report
set block [ord::get_db_block]
set violation_nets [dict create]
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set violation_nets $name 1
    }
}
close $channel
set reroute [dict create]
foreach name [dict keys $violation_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name of $drc_report is not in the design"
    }
    if {![$net isSpecial]} {
        dict set reroute [$net getName] 1
    }
}
puts "eco: 6_final router check names [dict size $reroute] signal nets"

# Cells and nets as routed, before a round of changes
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc start_round {} {
    set block [ord::get_db_block]
    set ::routed_cells [dict create]
    foreach inst [$block getInsts] {
        dict set ::routed_cells [$inst getName] [[$inst getMaster] getName]
    }
    set ::routed_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set ::routed_nets [$net getName] [net_pins $net]
    }
    reserve_routing_capacity
    global_route -start_incremental
}

# New and resized cells move, all others stay. Their nets, the nets whose
# pins changed and the nets named lose their wires and are routed again,
# and the result is extracted.
proc end_round {label named} {
    set block [ord::get_db_block]
    join_regions
    set changed [dict create]
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::routed_cells $name]} {
            incr added
        } elseif {[dict get $::routed_cells $name] eq [[$inst getMaster] getName]} {
            continue
        }
        dict set changed $name 1
    }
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

    set touched $named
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
        if {![dict exists $::routed_nets $name] || [dict get $::routed_nets $name] ne [net_pins $net]} {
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
    puts "eco: $label, $added cells added, [expr {[dict size $changed] - $added}] resized, $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT)/reports/7_eco_$label.drc.rpt -droute_end_iter 64 -spread_off_track \
        -droute_time_limit 900
    puts "eco: $label wiring faults [wiring_faults]"
    extract_routed
}

# Clock balance on extracted wires
remove_fillers
set named $reroute
set aim {}
for {set round 1} {$round <= 3} {incr round} {
    start_round
    set aim [balance_clock balance_$round size $aim]
    end_round balance_$round $named
    set named {}
    balance_clock balance_${round}_routed report $aim
    if {$::clock_spread < 4.0} break
}

# Tuple registers
# The tuple registers take the adp outputs of all 16 tiles through one OR
# tree, so the latest tile's port registers set their boundary skew at FF.
# The adaptation group comes out before its aim on extracted wires, and
# sizing cannot take that back (-30.9 ps of skew at FF against 30). A
# buffer ahead of them adds at least 15 ps at SS, too much against the
# earliest tile there. They move to the latest of the group's leaves whose
# driver stands within 20 um of their middle, since a farther leaf brings
# its wire (29 ps at SS from 31 um), and that driver is sized for the aim.
set tuple_iterms {}
set leaf_nets [dict create]
foreach inst [$block getInsts] {
    if {[clock_group [$inst getName]] ne "adaptation"} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[string match u_adapt.tuple_* [$inst getName]]} {
        lappend tuple_iterms $iterm
    } else {
        dict set leaf_nets [[$iterm getNet] getName] 1
    }
}
proc leaf_pins {name {pattern *}} {
    set pins [lmap pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {get_full_name $pin}]
    lsearch -all -inline $pins $pattern
}
set tuple_nets [lsort -unique [lmap iterm $tuple_iterms {[$iterm getNet] getName}]]
set tuple_before [mean_latency [concat {*}[lmap name $tuple_nets {leaf_pins $name u_adapt.tuple_*}]]]
lassign [pins_centre $tuple_iterms] middle_x middle_y
set units [$block getDbUnitsPerMicron]
set latest_leaf ""
set latest_at -1e9
foreach name [dict keys $leaf_nets] {
    lassign [[[$block findNet $name] getFirstOutput] getAvgXY] -> x y
    set distance [expr {abs($x / double($units) - $middle_x) + abs($y / double($units) - $middle_y)}]
    set at [mean_latency [leaf_pins $name]]
    if {$distance <= 20.0 && $at > $latest_at} {
        set latest_at $at
        set latest_leaf $name
    }
}
if {$latest_leaf eq ""} {
    error "eco: no leaf of the adaptation group within 20 um of the tuple registers"
}
start_round
foreach iterm $tuple_iterms {
    $iterm disconnect
    $iterm connect [$block findNet $latest_leaf]
}
end_round tuple_leaf {}
set tuple_pins [leaf_pins $latest_leaf u_adapt.tuple_*]
puts [format "eco: %d tuple registers moved to %s, from %.1f ps to %.1f ps" [llength $tuple_iterms] $latest_leaf \
    $tuple_before [mean_latency $tuple_pins]]

set tuple_target [expr {$aim + $tile_clock_insertion + $group_clock_offset}]
set leaf_driver [[[$block findNet $latest_leaf] getFirstOutput] getInst]
start_round
size_for_arrival $leaf_driver $tuple_pins $tuple_target
end_round tuple_sized {}
puts [format "eco: tuple registers at %.1f ps, target %.1f ps, %s" [mean_latency $tuple_pins] $tuple_target \
    [[$leaf_driver getMaster] getName]]

# Slew and timing repair
# Hold is repaired at FF with 12 ps in hand. With 6 ps, flat timing on
# OpenROAD's extraction kept 1.9 ps on a scan path between two of the
# spine's groups, whose taps lie 40 ps apart at FF once they are balanced
# at SS (run 16).
set eco_hold_margin 12

# The top's setup at SS must stay within 10 ps of release 1.2's +68.0 ps.
# The repair ends a few ps above its margin. A placement that signed off at
# +50.1 ps with 45 ps in hand ended at +47.0 ps with 65, because the rounds on
# extracted wires were undone for too little gain, so the last repair also
# levels the worst paths once setup is met.
set eco_setup_margin 45

# Port budgets again
# The balance moved the port registers' clock, so the register that the
# constraints took as the mean arrival at the start is no longer at the mean.
# With the old reference the ECO read 12.2 ps of hold at FF where sign-off
# read 0.6 ps, on the input register of smp_data[162].
read_constraints 1
read_spef $::env(FLOW_OUT)/reports/7_eco_extract.spef

# On the extracted wires a few long nets still lead an edge slower than
# eco_slew_limit to one of their loads. Each such load gets a repeater of
# its own halfway along, which halves the wire on both sides. repair_design
# here also buffered nets over the tiles against their neighbours' coupling
# (9,317 buffers), and the global route then overflowed. Timing is then
# repaired without threshold swaps, so that the top's SLVT share stays where
# routing left it.
# Where the halfway point lies over a tile, no repeater can stand there, and
# legalizing puts it beside the load. A net 91 um long, from a tile pin
# repeater of u_tile_1 across u_tile_0 to the next channel, then still led a
# 354 ps edge to that repeater at SS, over the 320 ps of the kit's Liberty.
# Such a net's driver, if it is a BUFx4f, becomes a BUFx12f instead.
start_round
set units [$block getDbUnitsPerMicron]
set tile_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst getBBox
}]
set stronger_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set slow {}
foreach pin [get_pins -hierarchical -filter "direction == input" *] {
    if {[get_property $pin is_clock] || [get_property $pin slew_max] <= $eco_slew_limit} continue
    lappend slow $pin
}
foreach pin $slow {
    set iterm [$block findITerm [get_full_name $pin]]
    set driver [[$iterm getNet] getFirstOutput]
    lassign [$iterm getAvgXY] -> x y
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] -> driver_x driver_y
    } else {
        set box [[lindex [[$iterm getNet] getBTerms] 0] getBBox]
        set driver_x [$box xCenter]
        set driver_y [$box yCenter]
    }
    set half_x [expr {($x + $driver_x) / 2}]
    set half_y [expr {($y + $driver_y) / 2}]
    set over_tile 0
    foreach box $tile_boxes {
        if {$half_x > [$box xMin] && $half_x < [$box xMax] && $half_y > [$box yMin] && $half_y < [$box yMax]} {
            set over_tile 1
        }
    }
    if {$over_tile && $driver ne "NULL" && [string match BUFx4f_* [[[$driver getInst] getMaster] getName]]} {
        set driver_inst [$driver getInst]
        set held [$driver_inst isDoNotTouch]
        $driver_inst setDoNotTouch 0
        $driver_inst swapMaster $stronger_buffer
        $driver_inst setDoNotTouch $held
        puts [format "eco: %s sized up to drive %s over a tile (%.1f ps)" [$driver_inst getName] \
            [get_full_name $pin] [get_property $pin slew_max]]
        continue
    }
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin \
        -location [list [expr {$half_x / double($units)}] [expr {$half_y / double($units)}]] \
        -buffer_name slew_repeater -net_name slew_net
    $load setDoNotTouch $held
    puts [format "eco: repeater halfway to %s (%.1f ps)" [get_full_name $pin] [get_property $pin slew_max]]
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_vt_swap
repair_hold $eco_hold_margin
end_round repair {}

# Repair on extracted wires
# After the first repair kernel[8] still missed by 11 ps on a carry chain of
# nine full adders whose last gate drives a long wire. That repair had
# estimated the wire at -2 ps and stopped there.
with_hold_cells repair_extracted_timing -skip_design -level -setup_margin [expr {$eco_setup_margin - 5}] \
    -hold_margin $eco_hold_margin -repair_args {-skip_vt_swap} \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args {-droute_end_iter 64 -droute_time_limit 600}
puts "eco: wiring faults after the repair [wiring_faults]"

# Fill
filler_placement {DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
global_connect
check_placement

# The router's check on the filled layout
detailed_route -check_only -output_drc $::env(FLOW_OUT)/reports/7_eco.drc.rpt
extract_routed
slack_figures 7_eco

# The last extraction is the hand-off SPEF.
save_stage 7_eco
write_verilog $::env(FLOW_OUT)/7_eco.v
file copy -force $::env(EXTRACT_SPEF) $::env(FLOW_OUT)/mlse_top.spef
report_stage 7_eco
report_tile_pins 7_eco
report_clock_pins 7_eco
