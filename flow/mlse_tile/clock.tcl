# mlse_tile clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_place

# Tree
# The tree is laid out here from the registers' places, and
# clock_tree_synthesis -keep_tree only takes it over. Its own trees stand six
# to eight buffers deep in this tile, while four cells reach every register
# here: root, trunk, region buffer and leaf, or root, trunk, clock gate and
# leaf. The top pads its registers to the tile's insertion, so each stage
# saved is saved there too.
set block [ord::get_db_block]
set db [ord::get_db]

proc cell_center {iterm} {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most size sinks {iterm x y}, cut at the median of the longer side
proc cut_groups {sinks size} {
    set count [llength $sinks]
    if {$count <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set parts [expr {($count + $size - 1) / $size}]
    set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    concat [cut_groups [lrange $sorted 0 $cut-1] $size] [cut_groups [lrange $sorted $cut end] $size]
}

# One buffer for each group, at its centre or at place; returns their inputs
proc drive_groups {groups master prefix {place {}}} {
    global block db
    set cell [$db findMaster $master]
    set inputs {}
    foreach group $groups {
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$place ne ""} {
            lassign $place x y
        }
        set name ${prefix}_[llength $inputs]
        set buffer [odb::dbInst_create $block $cell $name]
        $buffer setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            [lindex $sink 0] disconnect
            [lindex $sink 0] connect $net
        }
        lappend inputs [list [$buffer findITerm A] $x $y]
    }
    return $inputs
}

# Clock gates
# Each gate drives up to three leaves or twelve registers, so the gates are
# sized up from ICGx2, and they are SLVT like the buffers beside them. An
# LVT gate took 11 ps more than an SLVT buffer at the same level, which
# clocked the gated registers later than the others. Gates of ICGx5 and
# leaves of BUFx12f took 0.45 mW more at TT, for 2 ps less insertion.
set gate_cell [$db findMaster ICGx3_ASAP7_75t_SL]
set leaf_fanout 28
set gated_fanout 19
set clock_net [$block findNet clk]
set direct {}
set small_gates {}
set large_gates {}
set gate_index 0
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        lappend direct [cell_center $iterm]
        continue
    }
    $inst swapMaster $gate_cell
    set gated_net [[$inst findITerm GCLK] getNet]
    set gated {}
    foreach sink [$gated_net getITerms] {
        if {[$sink isInputSignal]} {
            lappend gated [cell_center $sink]
        }
    }
    if {[llength $gated] <= $leaf_fanout} {
        lappend small_gates [cell_center $iterm]
    } else {
        set leaves [drive_groups [cut_groups $gated $gated_fanout] BUFx6f_ASAP7_75t_SL clkbuf_gate_${gate_index}]
        foreach leaf $leaves {
            [lindex $leaf 0] connect $gated_net
        }
        lappend large_gates [cell_center $iterm]
        incr gate_index
    }
}
if {[llength $direct] == 0 || [llength $small_gates] + [llength $large_gates] == 0} {
    error "clock tree: [llength $direct] registers and [llength $small_gates] + [llength $large_gates] gates on clk"
}

# Leaves and regions
# A gate with at most a leaf's registers drives them itself, as a leaf does.
set leaves [drive_groups [cut_groups $direct $leaf_fanout] BUFx6f_ASAP7_75t_SL clkbuf_leaf]
set regions [drive_groups [cut_groups [concat $leaves $small_gates] 8] BUFx12f_ASAP7_75t_SL clkbuf_region]

# Trunks
# The large gates sit in two tight groups and get trunks of their own, which
# took 4 ps off the mean insertion against trunks shared with the regions.
set trunks [concat [drive_groups [cut_groups $regions 8] BUFx16f_ASAP7_75t_SL clkbuf_trunk] \
    [drive_groups [cut_groups $large_gates 16] BUFx16f_ASAP7_75t_SL clkbuf_gate_trunk]]

# Root
# The root sits halfway from the pin to the registers' centroid. Next to the
# pin it leaves the west trunks long wires, and at the centroid the port's
# driver has to take the long wire instead.
set x 0
set y 0
foreach sink $direct {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {[[$block getCoreArea] xMax] - 2000}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {($pin_x + $x / [llength $direct]) / 2}]
set root_y [expr {($pin_y + $y / [llength $direct]) / 2}]
set root [drive_groups [list $trunks] BUFx24_ASAP7_75t_SL clkbuf_root [list $root_x $root_y]]
[lindex $root 0 0] connect $clock_net

global_connect
detailed_placement
clock_tree_synthesis -keep_tree
read_constraints 1
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair
repair_timing -setup -setup_margin 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_skew -digits 1 > $::env(FLOW_OUT)/reports/4_cts.skew.rpt
