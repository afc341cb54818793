# mlse_top settings

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/scan.tcl
source [file join $flow_dir .. tools layout_hooks.tcl]
set_thread_count $::env(FLOW_THREADS)

# Floorplan
set channel 10.0
set pin_margin 5.4
set tile_halo 0.54
set site_width 0.054
set row_height 0.27
# M4 track pitch, on which the tiles' pins stand
set pin_track_pitch 0.048

# Grid
# Offsets are the first strap's centre line. M6 straps come in pairs, VSS
# 0.64 um above VDD, and M7 straps alternate every half pitch. The pins keep
# clear of both where the straps reach the die's edge.
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m6_strap_offset 1.0
set m6_pair_step 0.64
set m7_strap_width 0.544
set m7_strap_pitch 5.4
set m7_strap_offset 2.0

# Clock
# A tile's port registers see their clock this long after its clk pin, late
# at SS. Flat timing of the routed tile inside the top reads 119.0 to
# 133.4 ps, mean 125.6, over its 410 port registers (scripts/tile_insertion.tcl,
# which the own checks hold within 5 ps of this).
set tile_clock_insertion 126.1

# The spine's groups aim this much after the tiles' port registers at SS.
# Balanced at SS alone, the top's registers came 15 ps early against the
# tiles' at FF, where the boundary skew reached -28.7 ps of its 30 and the
# LLR outputs kept 2.3 ps of hold flat.
set group_clock_offset 8.0

# Spine stages that meet the tiles' pins, each group on a clock tap of its
# own. The other registers of clk form the group spine, apart from the
# output stage.
set clock_groups {
    vertical {u_dist.u_vertical.* u_coll.u_vertical.*}
    corner {u_dist.u_corner.* u_coll.u_corner.* u_coll.u_centre.* u_dist.u_root.*}
    horizontal {u_dist.u_horizontal.* u_coll.u_horizontal.*}
    adaptation {u_adapt.*}
}

proc clock_group {name} {
    dict for {group patterns} $::clock_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return spine
}

# Routing
set signal_layers M2-M7
# Trunk nets of the clock, which reach no register, keep to M6 and M7. On
# M4 to M7 the router led some branches 25 to 40 um round the spine's crowd.
set clock_layers M6-M7

# Hold cells
# Hold repair alone may use the kit's delay cells, which the platform keeps
# out, as in the tile. Most of the top's hold is at the sample input
# registers, whose setup has two thirds of the period.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc with_hold_cells {args} {
    unset_dont_use $::hold_cells
    {*}$args
    set_dont_use $::hold_cells
}

proc repair_hold {margin} {
    with_hold_cells repair_timing -hold -hold_margin $margin
}

# Repair
# The tiles' pins are held to the 150 ps that their port budgets assume by a
# repeater beside each (placement stage). The other nets of the top may take
# 250 ps, which keeps 70 ps from the Liberty limit: at 150 ps everywhere,
# slew repair put 11,597 buffers into run 9, a third of the top's cells.
set tile_pin_slew_limit 150
set top_slew_limit 250
set eco_slew_limit 290

# Longest wire from a tile pin to the next cell on its net, in um. A
# BUFx4f over 40 um of channel wire keeps the pin well under 150 ps.
set tile_pin_reach 40.0

# Scan
set scan_chains 16
set scan_kept_modules {mlse_sync mlse_rst_sync}
# Chains whose tails take the flops of apb_pclk. Their shares of the spine
# lie nearest the APB registers, and the constraints count their scan
# outputs from apb_pclk.
set scan_pclk_chains {6 7}

proc load_tile_views {} {
    read_lef $::env(TILE_LEF)
    foreach {corner file} $::env(TILE_LIBS) {
        read_liberty -corner $corner $file
    }
}

proc open_top_stage {name {tree_built 0}} {
    load_platform
    load_tile_views
    read_db $::env(FLOW_OUT)/$name.odb
    cells_kept_out
    read_constraints $tree_built
    apply_slew_limit
    wire_values
}

# Regions of new cells
# Cells that repair adds join no region, and an exclusive region pushes them
# out, 20 um on average. A new cell that stands in a stage's region joins it,
# and a buffer or inverter off the spine joins the channels, so that each
# stays where the repair put it.
proc join_regions {} {
    set block [ord::get_db_block]
    set stage_boxes {}
    set channels NULL
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        if {[$region getName] eq "channels"} {
            set channels $group
            continue
        }
        foreach box [$region getBoundaries] {
            lappend stage_boxes [list $box $group]
        }
        if {[$region getName] eq "vertical_arm"} {
            set spine_left [[lindex [$region getBoundaries] 0] xMin]
        } elseif {[$region getName] eq "horizontal_arm"} {
            set spine_bottom [[lindex [$region getBoundaries] 0] yMin]
        }
    }
    set joined [dict create channels 0 stages 0 outside 0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set target NULL
        foreach entry $stage_boxes {
            set stage_box [lindex $entry 0]
            if {$x >= [$stage_box xMin] && $x < [$stage_box xMax] && $y >= [$stage_box yMin] && $y < [$stage_box yMax]} {
                set target [lindex $entry 1]
                break
            }
        }
        if {$target ne "NULL"} {
            $target addInst $inst
            dict incr joined stages
        } elseif {$x >= $spine_left && $y >= $spine_bottom} {
            continue
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            $channels addInst $inst
            dict incr joined channels
        } else {
            dict incr joined outside
        }
    }
    puts "regions: joined $joined"
}

proc apply_slew_limit {} {
    set_max_transition $::top_slew_limit [current_design]
}

# Worst slew at the tiles' inputs and outputs, and the pins over the limit
proc report_tile_pins {stage} {
    set report [open $::env(FLOW_OUT)/reports/$stage.tile_pins.rpt w]
    foreach direction {input output} {
        set worst 0.0
        set worst_pin none
        set over 0
        foreach pin [get_pins -of_objects [get_cells u_tile_*] -filter "direction == $direction"] {
            if {[get_property $pin is_clock]} continue
            set slew [get_property $pin slew_max]
            if {$slew > $::tile_pin_slew_limit} {
                incr over
                puts $report [format "%-32s %6.1f" [get_full_name $pin] $slew]
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "figure %s tile_%s_slew_ps %.1f %s, %d over %d" $stage $direction $worst $worst_pin $over $::tile_pin_slew_limit]
    }
    close $report
}

# Worst clock slew and spread of arrival, at the registers and the tiles
proc report_clock_pins {stage} {
    set register_pins {}
    foreach pin [get_pins -of_objects [all_registers -cells]] {
        if {[get_property $pin is_clock] && ![string match u_tile_* [get_full_name $pin]]} {
            lappend register_pins $pin
        }
    }
    foreach {what pins} [list registers $register_pins tiles [get_pins u_tile_*/clk]] {
        set worst 0.0
        set worst_pin none
        set early 1e9
        set late -1e9
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            set arrival [get_property $pin arrival_max_rise]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            set early [expr {min($early, $arrival)}]
            set late [expr {max($late, $arrival)}]
        }
        puts [format "figure %s clock_%s_slew_ps %.1f %s, arrival %.1f to %.1f ps" $stage $what $worst $worst_pin $early $late]
    }
}

# Global routing capacity
# A quarter of each layer is kept for detailed routing, as in the tile, but
# only 10% of M6 and M7, which cross the tiles with few pins to reach. The
# gcells at the notch's inner corner lie half outside the die, and the
# global routes led more wires through them than their tracks hold. The
# router then left shorts there in every start, so they get half the
# capacity within 1.5 um of the corner.
proc reserve_routing_capacity {} {
    set_global_routing_layer_adjustment M2-M5 0.25
    set_global_routing_layer_adjustment M6-M7 0.10
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set root_box [lindex [[$block findRegion root] getBoundaries] 0]
    set x [expr {[$root_box xMax] / double($units)}]
    set y [expr {[$root_box yMax] / double($units)}]
    set reach 1.5
    foreach box [list [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] $y] \
            [list [expr {$x - $reach}] $y $x [expr {$y + $reach}]]] {
        foreach layer {M2 M3 M4 M5 M6 M7} {
            set_global_routing_region_adjustment $box -layer $layer -adjustment 0.5
        }
    }
}

# Clock pads
# Pads are BUFx2 cells in series just ahead of one of a branch's repeaters,
# so that each drives only that repeater's input and is worth about the same
# on every branch. Every cell of clk's trees at both levels is SLVT, so that
# the tiles' trees and the top's scale alike from SS to FF. With LVT pads and trees
# below the taps, the top's registers came 13 to 20 ps early against the
# tiles' port registers at FF once balanced at SS.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round(round($x / $::site_width) * $::site_width * $units)}] \
        [expr {round(round($y / $::row_height) * $::row_height * $units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Mean position of pins, in um
proc pins_centre {iterms} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] -> x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($units)}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($units)}]
}

# The tree's cells are dont_touch once the tree stands, which also bars
# their pins from being connected anew, so a pad lifts it while it connects.
proc insert_pad {inst name} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set input [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    lassign [$inst getLocation] x y
    set net [clock_buffer $name BUFx2_ASAP7_75t_SL [expr {$x / double($units) - 1.0}] [expr {$y / double($units)}] $input]
    [$inst findITerm A] connect $net
    $inst setDoNotTouch $held
    set pad [[ord::get_db_block] findInst $name]
    $pad setDoNotTouch $held
    return $pad
}

# Last cell of the hand-placed trunk ahead of a clock pin, and the trunk
# from the hub to it
proc branch_tail {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    set block [ord::get_db_block]
    set driver [[[$block findNet [get_full_name $net]] getFirstOutput] getInst]
    while {![string match clock_* [$driver getName]]} {
        set driver [[[$driver findITerm A] getNet] getFirstOutput]
        set driver [$driver getInst]
    }
    return $driver
}

proc branch_chain {tail} {
    set chain {}
    set inst $tail
    while {[$inst getName] ne "clock_hub"} {
        set chain [linsert $chain 0 $inst]
        set inst [[[$inst findITerm A] getNet] getFirstOutput]
        set inst [$inst getInst]
    }
    return $chain
}

# The size of inst that brings the mean arrival at pins nearest target; a
# repeater that drives a long wire keeps to the strong sizes
proc size_for_arrival {inst pins target {long 0}} {
    regexp {_ASAP7_75t_\w+$} [[$inst getMaster] getName] flavour
    if {[string match *_pad_* [$inst getName]]} {
        set sizes {BUFx2 BUFx3 BUFx4f}
    } elseif {$long} {
        set sizes {BUFx8 BUFx10 BUFx12f BUFx16f}
    } else {
        set sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
    }
    set sizes [lmap size $sizes {string cat $size $flavour}]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best [[$inst getMaster] getName]
    set best_error [expr {abs([mean_latency $pins] - $target)}]
    foreach master $sizes {
        replace_cell $inst $master
        set error [expr {abs([mean_latency $pins] - $target)}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    replace_cell $inst $best
    $inst setDoNotTouch $held
}

proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# Clock balance
# An early branch gets pads only in the round after global routing, beside
# the hub. Later rounds and the ECO only size the branches, because a pad
# added there landed 20 um off, and they keep the first round's aim, which
# rose 10 ps a round when taken anew.
proc balance_clock {label action {aim {}}} {
    set branches [dict create]
    foreach pin [get_pins u_tile_*/clk] {
        dict set branches [get_full_name $pin] [list [get_full_name $pin]]
    }
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_tile_* $name]} continue
        set group [expr {[string match u_coll.u_output.* $name] ? "output" : [clock_group $name]}]
        dict lappend branches $group $name
    }
    if {$aim eq ""} {
        set aim -1e9
        dict for {branch pins} $branches {
            set offset [expr {[string match u_tile_* $branch] ? 0.0 : $::tile_clock_insertion + $::group_clock_offset}]
            set aim [expr {max($aim, [mean_latency $pins] - $offset)}]
        }
    }
    set spread {}
    set pads 0
    dict for {branch pins} $branches {
        set offset [expr {[string match u_tile_* $branch] ? 0.0 : $::tile_clock_insertion + $::group_clock_offset}]
        set prefix clock_[lindex [split $branch /] 0]_
        set tail [branch_tail [lindex $pins 0]]
        set own [lmap inst [branch_chain $tail] {expr {[string match $prefix* [$inst getName]] ? $inst : [continue]}}]
        set early [expr {$aim + $offset - [mean_latency $pins]}]
        set branch_pads [lmap inst $own {expr {[string match *_pad_* [$inst getName]] ? $inst : [continue]}}]
        if {$action eq "pad" && $early > 0.7 * 20.0} {
            set head [lindex $own 0]
            for {set pad 0} {$pad < round($early / 20.0)} {incr pad} {
                set head [insert_pad $head ${prefix}pad_[incr ::clock_pad_count]]
                incr pads
            }
        } elseif {$action in {pad size}} {
            set long [lmap inst $own {
                expr {$inst in $branch_pads || $inst eq $tail || [string match *_1 [$inst getName]] ? [continue] : $inst}
            }]
            foreach inst [concat [list $tail] [lreverse $branch_pads] [lreverse $long]] {
                if {abs([mean_latency $pins] - $aim - $offset) < 1.5} break
                size_for_arrival $inst $pins [expr {$aim + $offset}] [expr {$inst in $long}]
            }
        }
        set at [expr {[mean_latency $pins] - $offset}]
        lappend spread $at
        puts [format "clock: %s %-22s %7.1f ps, %+.1f ps to the aim" $label $branch $at [expr {$aim - $at}]]
    }
    set ::clock_spread [expr {[tcl::mathfunc::max {*}$spread] - [tcl::mathfunc::min {*}$spread]}]
    puts [format "clock: %s, branches at %.1f to %.1f ps (less the tile insertion at the top's registers), aim %.1f ps, %d pads added" \
        $label [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $aim $pads]
    return $aim
}
