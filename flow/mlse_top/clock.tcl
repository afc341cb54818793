# mlse_top clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 3_place
estimate_parasitics -placement

# Trunk
# The tree builder put none of its buffers into the channels, and the far
# tiles' clock pins and the output stage hung on long bare wires (533 ps of
# slew). We place the trunk here instead, from the clk pin to a hub at the
# foot of the vertical arm and from there to every tile and tap, and the
# builder makes only the trees below the taps.

# Sinks of clk
set clock_net [port_net clk]
set tile_pins {}
set output_pins {}
set spine_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend tile_pins $iterm
    } elseif {[string match u_coll.u_output.* [$inst getName]]} {
        lappend output_pins $iterm
    } else {
        lappend spine_pins $iterm
    }
}
puts "clock: [llength $tile_pins] tile pins, [llength $output_pins] output stage and [llength $spine_pins] other registers"
foreach iterm [concat $tile_pins $output_pins $spine_pins] {
    $iterm disconnect
}

# Evenly spaced points from start to end, both included, at most step apart
proc trunk_points {start end step} {
    set count [expr {max(1, int(ceil(abs($end - $start) / $step)))}]
    set points {}
    for {set index 0} {$index <= $count} {incr index} {
        lappend points [expr {$start + ($end - $start) * $index / $count}]
    }
    return $points
}

# Feed and hub
# The clk pin stands in the channel that leads to the foot of the vertical
# arm, where the hub sits at the tiles' centroid and drives every branch's
# first repeater. The feed's repeaters stand evenly between the pin and the
# hub, at most feed_step apart. The last of them as the hub, 90 um from the
# branches, made the tile pins 22 ps later. The trunk's repeaters, from the
# feed to the tile pins and the groups' taps, are SLVT: about a hundred
# cells, which took 43 ps off the tile pins at the tree stage.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set feed_step 95.0
set clock_y [expr {[lindex [[[$block findBTerm clk] getBBox] yCenter]] / double($units)}]
set hub_x [expr {[[lindex [[$block findRegion vertical_arm] getBoundaries] 0] xMin] / double($units) + 5.0}]
set feed_x [lrange [trunk_points 6.0 $hub_x $feed_step] 0 end-1]
set net $clock_net
set index 0
foreach x $feed_x {
    set net [clock_buffer clock_feed_$index BUFx12f_ASAP7_75t_SL $x $clock_y $net]
    incr index
}
set hub [clock_buffer clock_hub BUFx24_ASAP7_75t_SL $hub_x $clock_y $net]
puts [format "clock: feed of %d repeaters at x {%s}, hub at (%.1f, %.1f)" [llength $feed_x] \
    [join [lmap x $feed_x {format %.1f $x}]] $hub_x $clock_y]

# apb_pclk takes the same way in, beside the clk feed. Driven from its pin
# alone, the wire over the channel left 0.32 ns of slew at the tree's root.
set apb_port_net [port_net apb_pclk]
set apb_loads [lmap iterm [$apb_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $apb_loads {
    $iterm disconnect
}
set apb_y [expr {[lindex [[[$block findBTerm apb_pclk] getBBox] yCenter]] / double($units)}]
set apb_net $apb_port_net
foreach x $feed_x {
    set apb_net [clock_buffer clock_apb_feed_[incr index] BUFx12f_ASAP7_75t_L $x $apb_y $apb_net]
}
foreach iterm $apb_loads {
    $iterm connect $apb_net
}

# Branches of equal wire
# Every branch leaves the hub through a repeater beside it and ends, after
# branch_stages wires of one length, at a tile's clock pin or at a group's
# tap. The length is the hub's Manhattan distance to the farthest tile pin
# divided by the stage count, so the far tiles' repeaters stand on their
# shortest way and the near tiles' stand off it, on a detour of the same
# length. Repeaters may stand only in the channels and the spine, while the
# wires may cross the tiles on M6 and M7.
set branch_stages 3
set tile_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set die_box [$block getDieArea]
set notch_box [lindex [[$block findRegion input] getBoundaries] 0]
set notch_x [expr {[$notch_box xMin] / double($units)}]
set notch_y [expr {[$notch_box yMax] / double($units)}]
proc repeater_site {x y} {
    global tile_boxes die_box notch_x notch_y units pin_margin
    set margin [expr {$pin_margin + 2.0}]
    if {$x < $margin || $y < $margin || $x > [$die_box xMax] / double($units) - $margin
            || $y > [$die_box yMax] / double($units) - $margin} {
        return 0
    }
    if {$x > $notch_x - 2.0 && $y > $notch_y - 2.0} {
        return 0
    }
    foreach box $tile_boxes {
        if {$x > [$box xMin] / double($units) - 1.5 && $x < [$box xMax] / double($units) + 1.5
                && $y > [$box yMin] / double($units) - 1.5 && $y < [$box yMax] / double($units) + 1.5} {
            return 0
        }
    }
    return 1
}

# Sites at Manhattan distance radius from a point, 1 um apart
proc diamond_sites {x y radius} {
    set sites {}
    for {set step 0} {$step < 4 * $radius} {incr step} {
        set along [expr {fmod($step, $radius)}]
        switch [expr {int($step / $radius)}] {
            0 {set point [list [expr {$x + $radius - $along}] [expr {$y + $along}]]}
            1 {set point [list [expr {$x - $along}] [expr {$y + $radius - $along}]]}
            2 {set point [list [expr {$x - $radius + $along}] [expr {$y - $along}]]}
            3 {set point [list [expr {$x + $along}] [expr {$y - $radius + $along}]]}
        }
        if {[repeater_site {*}$point]} {
            lappend sites $point
        }
    }
    return $sites
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Repeater sites from start toward end, one or two. The first stands step
# from start and a second step from end, and the wire between the first
# and the last point should be step long too. A site near a repeater
# already placed costs extra.
set placed_repeaters {}
proc repeater_sites {start end step count} {
    global placed_repeaters
    if {$count == 2} {
        set lasts [diamond_sites {*}$end $step]
    } else {
        set lasts [list $end]
    }
    set best {}
    set best_cost 1e9
    foreach first [diamond_sites {*}$start $step] {
        foreach last $lasts {
            set sites [lrange [list $first $last] 0 [expr {$count - 1}]]
            set error [expr {abs([manhattan $first $last] - $step)}]
            set crowding 0
            foreach other $placed_repeaters {
                foreach site $sites {
                    if {[manhattan $other $site] < 4.0} {incr crowding}
                }
            }
            set cost [expr {$error + 2.0 * $crowding}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $sites
            }
        }
    }
    if {$best eq ""} {
        error "clock: no repeater site from {$start} toward {$end}"
    }
    lappend placed_repeaters {*}$best
    return $best
}

proc equal_branch {name hub_point end master} {
    global hub branch_step
    set net [clock_buffer ${name}_1 $master {*}$hub_point $hub]
    set sites [repeater_sites $hub_point $end $branch_step 2]
    puts [format "clock: branch to (%.1f, %.1f) through (%.1f, %.1f) and (%.1f, %.1f), %.1f um from one length" \
        {*}$end {*}[lindex $sites 0] {*}[lindex $sites 1] [expr {abs([manhattan {*}$sites] - $branch_step)}]]
    set stage 1
    foreach site $sites {
        set net [clock_buffer ${name}_[incr stage] $master {*}$site $net]
    }
    return $net
}

# Tile branches
# The last repeater stands at the pin, so that the tile's root sees a sharp
# edge. Driving the pin over a whole wire left 119 ps of slew there.
set tile_ends {}
foreach iterm $tile_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set side [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? 1.2 : -1.2}]
    dict set tile_ends $iterm [list [expr {$pin_x / double($units) + $side}] [expr {$pin_y / double($units)}]]
}
set hub_point [list [expr {$hub_x + 1.0}] $clock_y]
set farthest [tcl::mathfunc::max {*}[lmap end [dict values $tile_ends] {manhattan $hub_point $end}]]
set branch_step [expr {$farthest / $branch_stages}]
puts [format "clock: farthest tile pin %.1f um from the hub, %d wires of %.1f um a branch" $farthest $branch_stages \
    $branch_step]
dict for {iterm end} $tile_ends {
    set tile [[$iterm getInst] getName]
    set net [equal_branch clock_$tile $hub_point $end BUFx12f_ASAP7_75t_SL]
    $iterm connect [clock_buffer clock_${tile}_4 BUFx12f_ASAP7_75t_SL {*}$end $net]
}

# Spine trunk
# The top's registers talk mostly among themselves (adaptation to root,
# input to root, root to the regional stages), so every group shares one
# trunk from the hub: a repeater beside it, the pads that bring the groups
# to the tiles' port registers, and the trunk's root, which drives each
# group's branch. Apart from the hub, each group had a branch of its own,
# and the worst setup paths, from the adaptation group to the root stage,
# lost 43 ps to OCV on the uncommon clock.
set trunk_net [clock_buffer clock_trunk_1 BUFx12f_ASAP7_75t_SL {*}$hub_point $hub]
set trunk_root [clock_buffer clock_trunk_2 BUFx24_ASAP7_75t_SL {*}$hub_point $trunk_net]

# Group branches
# The LLR output registers and each of the spine's stage groups hang on a
# tap at the middle of their registers. Each tap is reached from the
# trunk's root by two wires of one length, half the distance to the
# farthest tap, with a repeater between them.
set group_pins [dict create]
foreach iterm $spine_pins {
    dict lappend group_pins [clock_group [[$iterm getInst] getName]] $iterm
}
dict set group_pins output $output_pins
set group_taps [dict map {group iterms} $group_pins {pins_centre $iterms}]
set group_step [expr {[tcl::mathfunc::max {*}[lmap tap [dict values $group_taps] {manhattan $hub_point $tap}]] / 2}]
set taps {}
dict for {group iterms} $group_pins {
    set tap [dict get $group_taps $group]
    set net [clock_buffer clock_${group}_1 BUFx12f_ASAP7_75t_SL {*}$hub_point $trunk_root]
    set site [lindex [repeater_sites $hub_point $tap $group_step 1] 0]
    set net [clock_buffer clock_${group}_2 BUFx12f_ASAP7_75t_SL {*}$site $net]
    set net [clock_buffer clock_${group}_tap BUFx12f_ASAP7_75t_SL {*}$tap $net]
    foreach iterm $iterms {
        $iterm connect $net
    }
    if {$group eq "output"} {
        set output_tap $net
    } else {
        lappend taps [$net getName]
    }
    puts [format "clock: group %s, %d registers, tap at (%.1f, %.1f), two wires of %.1f um" $group [llength $iterms] \
        {*}$tap $group_step]
}
join_regions
detailed_placement

# Trees below the taps
# The builder balances only the registers below each tap. The skew bound
# keeps the port registers near the mean arrival, to which the port budgets
# count, and the registers at the tiles' pins near the tiles' own. Built
# for timing, it spent 36 ps of skew on purpose within the spine.
set channel_region [$block findRegion channels]
$channel_region setRegionType INCLUSIVE
clock_tree_synthesis -no_timing -max_skew 15 -max_slew 60 -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -clk_nets [concat $taps [list [$output_tap getName] [$apb_net getName]]]
$channel_region setRegionType EXCLUSIVE

# Tree buffers to their loads
# The builder legalizes its buffers before they can join a region, and the
# stage fences kept them out: the output stage's leaf buffers landed 160 um
# up the channel and the spine's along the corner's edges, with up to 320 ps
# of slew at their registers. Each buffer goes back to the middle of its
# loads, leaves first, and joins the region it then stands in.
set buffers [lmap inst [$block getInsts] {expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]}}]
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $buffers {
        set net [[$inst findITerm Y] getNet]
        set xs {}
        set ys {}
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] -> x y
            lappend xs $x
            lappend ys $y
            if {![string match clkbuf_* [[$iterm getInst] getName]]} {
                set leaf 1
            }
        }
        if {[llength $xs] == 0} continue
        # A root keeps some pull toward its driver. A leaf does not: one that
        # drove a single far register ended halfway, with 81 ps of slew at the
        # register (run 14).
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && !$leaf && [llength $xs] < 4} {
            lassign [$driver getAvgXY] -> x y
            lappend xs $x
            lappend ys $y
        }
        set master [$inst getMaster]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
    }
}
puts "clock: [llength $buffers] tree buffers centred on their loads"
join_regions
detailed_placement
read_constraints 1
apply_slew_limit
estimate_parasitics -placement

# Tile branches sized
# The repeater at each tile pin takes the size that brings its pin nearest
# the latest tile pin. A branch that is still early gets its pads after
# global routing.
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set arrivals [lmap tile $tiles {get_property [get_pins $tile/clk] arrival_max_rise}]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach tile $tiles {
    size_for_arrival [branch_tail $tile/clk] [list $tile/clk] $latest
}
set sized [lmap tile $tiles {get_property [get_pins $tile/clk] arrival_max_rise}]
puts [format "clock: 4_cts tile pins at %.1f to %.1f ps, sized to %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] \
    $latest [tcl::mathfunc::min {*}$sized] [tcl::mathfunc::max {*}$sized]]

# Spine groups and output stage balanced
# The tiles' port registers see their clock one tile insertion after the
# tile's pin, and the spine's groups must see theirs then too. The shared
# pads, ahead of the trunk's root, bring the groups' mean there, and each
# group's own pads, ahead of its tap, the rest; the output stage is padded
# to the input stage. A branch stops within 10 ps (half a pad) of its
# target.
proc pad_branch {head pins target prefix} {
    for {set pad 0} {$pad < 40} {incr pad} {
        set at [mean_latency $pins]
        puts [format "clock: %s registers at %.1f ps, target %.1f ps" $prefix $at $target]
        if {$at > $target - 10.0} break
        set head [insert_pad $head ${prefix}_pad_$pad]
        estimate_parasitics -placement
    }
}
set register_clock_pins [lmap pin [all_registers -clock clk -clock_pins] {
    expr {[string match u_tile_* [get_full_name $pin]] ? [continue] : [get_full_name $pin]}
}]
set tile_clock_pins [lmap pin [get_pins u_tile_*/clk] {get_full_name $pin}]
set target [expr {[mean_latency $tile_clock_pins] + $tile_clock_insertion + $group_clock_offset}]
set group_clock_pins [dict create]
set spine_clock_pins {}
foreach pin $register_clock_pins {
    if {[string match u_coll.u_output.* $pin]} continue
    dict lappend group_clock_pins [clock_group $pin] $pin
    lappend spine_clock_pins $pin
}
pad_branch [$block findInst clock_trunk_2] $spine_clock_pins [expr {$target - 10.0}] clock_trunk
dict for {group pins} $group_clock_pins {
    pad_branch [$block findInst clock_${group}_tap] $pins $target clock_$group
}
set output_clock_pins [lmap pin $register_clock_pins {expr {[string match u_coll.u_output.* $pin] ? $pin : [continue]}}]
set input_clock_pins [lmap pin $register_clock_pins {expr {[string match u_dist.u_input.* $pin] ? $pin : [continue]}}]
pad_branch [$block findInst clock_output_tap] $output_clock_pins [mean_latency $input_clock_pins] clock_output
join_regions
detailed_placement
set_dont_touch [get_cells clock_*]
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair
# No second repair_design: the tree leaves the data nets alone, and a second
# pass strung buffers of under 1 fF load along the wires that the first had
# already buffered, when they were legalized into the same channel rows.
# Setup is repaired without threshold swaps here: with them this repair
# turned 5,800 cells SLVT and left 32% of the top's cells SLVT, against a
# limit of 25%, and a power recovery afterwards gave none of them back.
repair_timing -setup -setup_margin 10 -skip_vt_swap
repair_hold 6
join_regions
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_tile_pins 4_cts
report_clock_pins 4_cts
report_clock_skew -digits 1 > $::env(FLOW_OUT)/reports/4_cts.skew.rpt
report_clock_latency -digits 1 > $::env(FLOW_OUT)/reports/4_cts.latency.rpt
