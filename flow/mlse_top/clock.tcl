# mlse_top clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 3_place
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement

# The tree builder put none of its buffers into the channels, so the far
# tiles' clock pins and the output stage hung on long bare wires (533 ps of
# slew). The trunk is therefore placed by hand: a feed from the clk pin to a
# hub at the foot of the vertical arm, and from the hub one chain of
# repeaters to each tile's clock pin through the spine and the channels. The
# builder then makes only the trees below the spine's and the output stage's
# taps.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round(round($x / $::site_width) * $::site_width * $::units)}] \
        [expr {round(round($y / $::row_height) * $::row_height * $::units)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Point at a distance along a path of corner points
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

# Feed and hub
# The clk pin stands in the channel that leads to the foot of the vertical
# arm. Repeaters stand about 45 um apart on the way.
set clock_y [expr {[lindex [[[$block findBTerm clk] getBBox] yCenter]] / double($units)}]
set hub_x [expr {[[lindex [[$block findRegion vertical_arm] getBoundaries] 0] xMin] / double($units) + 5.0}]
set net $clock_net
set index 0
foreach x [list 6.0 50.0 95.0 140.0] {
    set net [clock_buffer clock_feed_$index BUFx12f_ASAP7_75t_L $x $clock_y $net]
    incr index
}
set hub [clock_buffer clock_hub BUFx16f_ASAP7_75t_L $hub_x $clock_y $net]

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
# The LLR output registers hang on an early branch down the channel below
# the hub, so that the 440 ps output budget keeps their clock short.
set output_box [lindex [[$block findRegion output] getBoundaries] 0]
set output_y [expr {([$output_box yMin] + [$output_box yMax]) / 2.0 / $units}]
set net $hub
foreach y [list [expr {$clock_y - 60.0}] [expr {$clock_y - 120.0}] [expr {$output_y + 10.0}]] {
    set net [clock_buffer clock_output_[incr index] BUFx12f_ASAP7_75t_L $hub_x $y $net]
}
set output_tap $net
foreach iterm $output_pins {
    $iterm connect $output_tap
}

# Spine tap
set spine_tap [clock_buffer clock_spine BUFx16f_ASAP7_75t_L [expr {$hub_x + 3.0}] [expr {$clock_y + 3.0}] $hub]
foreach iterm $spine_pins {
    $iterm connect $spine_tap
}
join_regions
detailed_placement

# Trees below the taps
# The builder balances only the registers below each tap. The skew bound
# keeps the port registers near the mean arrival, to which the port budgets
# count.
set apb_net [[[$block findBTerm apb_pclk] getNet] getName]
set channel_region [$block findRegion channels]
$channel_region setRegionType INCLUSIVE
clock_tree_synthesis -max_skew 30 -max_slew 60 -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -clk_nets [list [$spine_tap getName] [$output_tap getName] $apb_net]
$channel_region setRegionType EXCLUSIVE

# The builder legalizes its buffers before they can join a region, and the
# stage fences keep them out: the output stage's leaf buffers landed 160 um
# up the channel and the spine's along the corner's edges, with up to 320 ps
# of slew at their registers. Each buffer goes back to the middle of its
# loads, leaves first, and joins the region it then stands in.
proc centre_clock_buffers {} {
    set block [ord::get_db_block]
    set buffers [lmap inst [$block getInsts] {expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]}}]
    for {set pass 0} {$pass < 6} {incr pass} {
        foreach inst $buffers {
            set net [[$inst findITerm Y] getNet]
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] -> x y
                lappend xs $x
                lappend ys $y
            }
            if {[llength $xs] == 0} continue
            # A root keeps some pull toward its driver.
            set driver [[[$inst findITerm A] getNet] getFirstOutput]
            if {$driver ne "NULL" && [llength $xs] < 4} {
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
}
centre_clock_buffers
join_regions
detailed_placement
read_constraints 1
apply_slew_limit
estimate_parasitics -placement

# Balance
# The tiles' registers see their clock about one tile insertion (from the
# tile's Liberty) after the tile's pin. The spine's registers are brought to
# the same arrival by repeaters in series ahead of the spine's tree.
proc mean_latency {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}
set tile_clock_pins [lmap iterm $tile_pins {format %s/clk [[$iterm getInst] getName]}]
set spine_clock_pins [lmap iterm $spine_pins {format %s/[[$iterm getMTerm] getName] [[$iterm getInst] getName]}]
set spine_driver [[$spine_tap getFirstOutput] getInst]
for {set pad 0} {$pad < 24} {incr pad} {
    set tiles_at [expr {[mean_latency $tile_clock_pins] + $tile_clock_insertion}]
    set spine_at [mean_latency $spine_clock_pins]
    puts [format "clock: tile registers at %.1f ps, spine registers at %.1f ps" $tiles_at $spine_at]
    if {$spine_at > $tiles_at - 10.0} break
    set input [[$spine_driver findITerm A] getNet]
    [$spine_driver findITerm A] disconnect
    lassign [$spine_driver getLocation] x y
    set padded [clock_buffer clock_pad_$pad BUFx2_ASAP7_75t_L [expr {$x / double($units) - 1.0 - 0.5 * $pad}] \
        [expr {$y / double($units)}] $input]
    [$spine_driver findITerm A] connect $padded
    set spine_driver [$block findInst clock_pad_$pad]
    estimate_parasitics -placement
}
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
