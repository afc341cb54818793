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
proc path_point {points distance} {
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length || $end eq [lindex $points end]} {
            set part [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
            return [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
}

proc path_length {points} {
    set length 0.0
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    return $length
}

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
# arm. The feed's repeaters stand evenly between the pin and the hub, at most
# 60 um apart, so their count follows the die.
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_step 60.0
set clock_y [expr {[lindex [[[$block findBTerm clk] getBBox] yCenter]] / double($units)}]
set hub_x [expr {[[lindex [[$block findRegion vertical_arm] getBoundaries] 0] xMin] / double($units) + 5.0}]
set feed_x [lrange [trunk_points 6.0 $hub_x $trunk_step] 0 end-1]
set net $clock_net
set index 0
foreach x $feed_x {
    set net [clock_buffer clock_feed_$index BUFx12f_ASAP7_75t_L $x $clock_y $net]
    incr index
}
set hub [clock_buffer clock_hub BUFx16f_ASAP7_75t_L $hub_x $clock_y $net]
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

# Tile chains
# Each chain runs from the hub along the channel row to the channel beside
# the tile's clock pin, then along that channel to the pin. Every chain has
# the same number of repeaters, spread evenly over its length, so that the
# near tiles are not clocked a whole chain ahead of the far ones.
set chain_step 50.0
set chains {}
set longest 0
foreach iterm $tile_pins {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set east [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
    set pin_x [expr {$pin_x / double($units)}]
    set pin_y [expr {$pin_y / double($units)}]
    set side [expr {$east ? 1.0 : -1.0}]
    set rib_x [expr {$pin_x + $side * $channel / 2}]
    set points [list [list $hub_x $clock_y] [list $rib_x $clock_y] [list $rib_x $pin_y] \
        [list [expr {$pin_x + $side * 1.2}] $pin_y]]
    set longest [expr {max($longest, [path_length $points])}]
    lappend chains [list $iterm $points]
}
set chain_stages [expr {int(ceil($longest / $chain_step))}]
foreach entry $chains {
    lassign $entry iterm points
    set tile [[$iterm getInst] getName]
    set length [path_length $points]
    set net $hub
    for {set stage 1} {$stage <= $chain_stages} {incr stage} {
        lassign [path_point $points [expr {$length * $stage / $chain_stages}]] x y
        set net [clock_buffer clock_${tile}_$stage BUFx6f_ASAP7_75t_L $x $y $net]
    }
    $iterm connect $net
}
puts [format "clock: %d tile chains of %d repeaters, longest %.0f um" [llength $chains] $chain_stages $longest]

# Output stage
# The LLR output registers hang on their own branch down the channel below
# the hub, with its last repeater 10 um above the output stage's middle. It
# is padded later to the input stage's arrival, because the port budgets
# count from the mean arrival at both stages.
set output_box [lindex [[$block findRegion output] getBoundaries] 0]
set output_y [expr {([$output_box yMin] + [$output_box yMax]) / 2.0 / $units}]
set net $hub
foreach y [lrange [trunk_points $clock_y [expr {$output_y + 10.0}] $trunk_step] 1 end] {
    set net [clock_buffer clock_output_[incr index] BUFx12f_ASAP7_75t_L $hub_x $y $net]
}
set output_tap $net
foreach iterm $output_pins {
    $iterm connect $output_tap
}

# Spine taps
# Each stage group gets a tap of its own at the middle of its registers,
# fed from the hub by repeaters about 50 um apart, so that each can be
# padded to the tiles' port registers. As one tree over the whole spine, the
# arms' registers ended 30 ps apart after routing (run 11).
set group_pins [dict create]
foreach iterm $spine_pins {
    dict lappend group_pins [clock_group [[$iterm getInst] getName]] $iterm
}
set taps {}
dict for {group iterms} $group_pins {
    lassign [pins_centre $iterms] x y
    set points [list [list $hub_x $clock_y] [list $x $clock_y] [list $x $y]]
    set length [path_length $points]
    set stages [expr {max(1, int(ceil($length / $chain_step)))}]
    set net $hub
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lassign [path_point $points [expr {$length * $stage / $stages}]] point_x point_y
        set net [clock_buffer clock_${group}_$stage BUFx12f_ASAP7_75t_L $point_x $point_y $net]
    }
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend taps [$net getName]
    puts [format "clock: group %s, %d registers, tap at (%.1f, %.1f) after %d repeaters" $group [llength $iterms] $x $y $stages]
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
clock_tree_synthesis -no_timing -max_skew 15 -max_slew 60 -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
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

# Tile chains balanced
# Each chain is padded to the latest unpadded one, with the pad's delay
# measured after the first round. The buffer at each tile pin then takes the
# size that brings its pin nearest, for the last few ps.
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]
set pad_delay 20.0
set reference ""
for {set round 0} {$round < 6} {incr round} {
    set arrivals [dict create]
    foreach tile $tiles {
        dict set arrivals $tile [get_property [get_pins $tile/clk] arrival_max_rise]
    }
    if {$reference eq ""} {
        set reference [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
    } else {
        set moved {}
        foreach tile $tiles {
            if {[dict get $added $tile] > 0} {
                lappend moved [expr {([dict get $arrivals $tile] - [dict get $before $tile]) / [dict get $added $tile]}]
            }
        }
        if {[llength $moved] > 0} {
            set pad_delay [expr {[tcl::mathop::+ {*}$moved] / [llength $moved]}]
        }
    }
    set target [dict get $arrivals $reference]
    puts [format "clock: 4_cts round %d, tile pins at %.1f to %.1f ps, target %.1f ps, pad %.1f ps" $round \
        [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $target $pad_delay]
    set before $arrivals
    set added [dict create]
    set changed 0
    foreach tile $tiles {
        dict set added $tile 0
        set head [lindex [branch_chain [branch_tail $tile/clk]] 0]
        set early [expr {$target - [dict get $arrivals $tile]}]
        if {$early > $pad_delay / 2} {
            set count [expr {max(1, int(round($early / $pad_delay)))}]
            for {set pad 0} {$pad < $count} {incr pad} {
                set head [insert_pad $head clock_${tile}_pad_4_cts_${round}_$pad]
            }
            dict set added $tile $count
            incr changed
        } elseif {$early < -$pad_delay / 2 && [string match *_pad_* [$head getName]]} {
            remove_pad $head
            incr changed
        }
    }
    if {$changed == 0} break
    estimate_parasitics -placement
}
set pads 0
foreach tile $tiles {
    set chain [branch_chain [branch_tail $tile/clk]]
    incr pads [llength [lmap inst $chain {expr {[string match *_pad_* [$inst getName]] ? $inst : [continue]}}]]
    size_for_arrival [lindex $chain end] [list $tile/clk] $target
}
set arrivals [lmap tile $tiles {get_property [get_pins $tile/clk] arrival_max_rise}]
puts [format "clock: 4_cts tile pins at %.1f to %.1f ps after sizing, %d pads in the chains" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $pads]

# Spine groups and output stage balanced
# The tiles' port registers see their clock one tile insertion after the
# tile's pin. Each spine group is padded to them, and the output stage to
# the input stage, with the pads ahead of the branch's first repeater. A
# branch stops within 10 ps (half a pad) of its target.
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
set target [expr {[mean_latency $tile_clock_pins] + $tile_clock_insertion}]
set group_clock_pins [dict create]
foreach pin $register_clock_pins {
    if {[string match u_coll.u_output.* $pin]} continue
    dict lappend group_clock_pins [clock_group $pin] $pin
}
dict for {group pins} $group_clock_pins {
    pad_branch [$block findInst clock_${group}_1] $pins $target clock_$group
}
set output_head [lindex [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^clock_output_[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set output_clock_pins [lmap pin $register_clock_pins {expr {[string match u_coll.u_output.* $pin] ? $pin : [continue]}}]
set input_clock_pins [lmap pin $register_clock_pins {expr {[string match u_dist.u_input.* $pin] ? $pin : [continue]}}]
pad_branch [$block findInst $output_head] $output_clock_pins [mean_latency $input_clock_pins] clock_output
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
repair_timing -hold -hold_margin 6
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
