# Top's clock tree by branch, at one corner, from the routed ECO database

set ::record clock_record_top
source [file join [file dirname [info script]] clock_record_lib.tcl]
record_settings
set corner [setting CLOCK_CORNER]
set database $build/mlse_top/7_eco.odb
set parasitics $build/mlse_top/mlse_top.spef
set tile_lib $build/mlse_tile/mlse_tile_$corner.lib
need $database $parasitics $tile_lib $repository/constraints/mlse_top_func.sdc
file mkdir $out

set which [corner_arrival $corner]

read_kit_liberty $corner
read_liberty $tile_lib
read_db $database
set ::clock_tree_built 1
read_sdc $repository/constraints/mlse_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
set block [ord::get_db_block]

proc output_net {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName] drives nothing"
    }
    return $net
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}}
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Walk below a net through buffers: the buffers, by name class, and the
# clock pins of registers and tiles at the bottom.
proc walk {net stop} {
    set cells {}
    set sinks {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [input_loads $current] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks $iterm
            } elseif {[is_buffer $inst]} {
                if {[$inst getName] eq $stop} continue
                lappend cells $inst
                lappend pending [output_net $inst]
            } else {
                fail "[$inst getName] ([[$inst getMaster] getName]) on a clock net is no buffer or register"
            }
        }
    }
    list $cells $sinks
}

proc branch_name {cells} {
    set names {}
    foreach inst $cells {
        set name [$inst getName]
        if {[regexp {^clock_(u_tile_[0-9]+)_} $name -> tile]} {
            lappend names $tile
        } elseif {[regexp {^clock_(output|vertical|corner|horizontal|adaptation|spine)_([0-9]+|tap)$} $name -> group]} {
            lappend names $group
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] != 1} {
        fail "a branch below the hub is named [llength $names] ways ({$names})"
    }
    return $names
}

# Feed and hub
set hub [$block findInst clock_hub]
if {$hub eq "NULL"} {
    fail "no clock_hub in $database"
}
set clock_port [$block findBTerm clk]
set apb_port [$block findBTerm apb_pclk]
if {$clock_port eq "NULL" || $apb_port eq "NULL"} {
    fail "no clk or apb_pclk port"
}
lassign [walk [$clock_port getNet] clock_hub] feed_cells -
set feed_cells [lmap inst $feed_cells {expr {[string match clock_feed_* [$inst getName]] ? $inst : [continue]}}]
if {[llength $feed_cells] == 0} {
    fail "no clock_feed_* between clk and the hub"
}
set branches [dict create]
dict set branches feed [dict create cells $feed_cells nets [list [$clock_port getNet] {*}[lmap inst $feed_cells {output_net $inst}]] \
    end [list [sta_pin [$hub findITerm A]]] below {}]
dict set branches hub [dict create cells [list $hub] nets [list [output_net $hub]] end [list [sta_pin [$hub findITerm Y]]] below {}]

# Branches below the hub and apb_pclk's
# A branch is the hand-placed trunk (clock_*) below the hub. The builder's
# trees (clkbuf_*) below its taps are counted apart.
proc trunk_branch {head_net} {
    lassign [walk $head_net ""] cells sinks
    set trunk [lmap inst $cells {expr {[string match clock_* [$inst getName]] ? $inst : [continue]}}]
    set tree [lmap inst $cells {expr {[string match clock_* [$inst getName]] ? [continue] : $inst}}]
    foreach inst $tree {
        if {![string match clkbuf_* [$inst getName]]} {
            fail "[$inst getName] on the clock tree is neither clock_* nor clkbuf_*"
        }
    }
    list $trunk $tree $sinks
}

proc add_branch {head} {
    global branches
    lassign [trunk_branch [output_net $head]] trunk tree sinks
    set trunk [linsert $trunk 0 $head]
    set name [branch_name $trunk]
    if {[dict exists $branches $name]} {
        fail "branch $name reached twice from the hub"
    }
    dict set branches $name [dict create cells $trunk nets [lmap inst $trunk {output_net $inst}] \
        end [lmap sink $sinks {sta_pin $sink}] below $tree]
}

# Spine trunk
# Where the groups share a trunk (clock_trunk_*), its deepest numbered
# repeater is the trunk's root. The trunk runs from the hub's load down to
# it, and each load of the root heads a group's branch.
proc trunk_root {head} {
    lassign [walk [output_net $head] ""] cells -
    set root ""
    set depth 0
    foreach inst [linsert $cells 0 $head] {
        if {![regexp {^clock_trunk_([0-9]+)$} [$inst getName] -> number]} continue
        if {$number > $depth} {
            set root $inst
            set depth $number
        }
    }
    return $root
}

foreach iterm [input_loads [output_net $hub]] {
    set head [$iterm getInst]
    set root [trunk_root $head]
    if {$root eq ""} {
        add_branch $head
        continue
    }
    if {[dict exists $branches "spine trunk"]} {
        fail "a second spine trunk at [$head getName]"
    }
    set trunk [list $root]
    set inst $root
    while {$inst ne $head} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            fail "[$inst getName] has no driver on the spine trunk"
        }
        set inst [$driver getInst]
        if {[llength [input_loads [output_net $inst]]] != 1} {
            fail "[$inst getName] on the spine trunk drives more than the trunk"
        }
        set trunk [linsert $trunk 0 $inst]
    }
    set group_heads [input_loads [output_net $root]]
    dict set branches "spine trunk" [dict create cells $trunk nets [lmap inst $trunk {output_net $inst}] \
        end [lmap load $group_heads {sta_pin $load}] below {}]
    foreach load $group_heads {
        if {![string match clock_* [[$load getInst] getName]]} {
            fail "the spine trunk's root drives [[$load getInst] getName], no clock_* branch"
        }
        add_branch [$load getInst]
    }
}
lassign [trunk_branch [$apb_port getNet]] trunk tree sinks
if {[llength $trunk] == 0 || [llength [lmap inst $trunk {expr {[string match clock_apb_feed_* [$inst getName]] ? $inst : [continue]}}]] != [llength $trunk]} {
    fail "apb_pclk's trunk is not clock_apb_feed_* alone"
}
dict set branches apb_pclk [dict create cells $trunk nets [list [$apb_port getNet] {*}[lmap inst $trunk {output_net $inst}]] \
    end [lmap sink $sinks {sta_pin $sink}] below $tree]

# Every clock_* cell in exactly one branch
set counted 0
dict for {name branch} $branches {
    incr counted [llength [dict get $branch cells]]
}
set trunk_cells [llength [lmap inst [$block getInsts] {expr {[string match clock_* [$inst getName]] ? $inst : [continue]}}]]
if {$counted != $trunk_cells} {
    fail "$counted clock_* cells in the branches, $trunk_cells in the database"
}
set tiles [dict keys [dict filter $branches key u_tile_*]]
if {[llength $tiles] != 16} {
    fail "[llength $tiles] tile chains, not 16"
}

# Trunk table
set order [list feed hub {*}[lsort -dictionary $tiles] vertical corner horizontal adaptation spine output apb_pclk]
if {[dict exists $branches "spine trunk"]} {
    set order [linsert $order [expr {[llength $tiles] + 2}] "spine trunk"]
}
foreach name [dict keys $branches] {
    if {$name ni $order} {
        fail "branch $name is not in the table's order"
    }
}
set channel [open $out/trunk.$corner.tsv w]
table_line $channel {branch repeaters pads wire_um layers_um tap_ps end_pins arrival_mean_ps arrival_min_ps arrival_max_ps}
set totals [dict create repeaters 0 pads 0 wire 0.0]
foreach name $order {
    if {![dict exists $branches $name]} {
        fail "no branch $name"
    }
    set branch [dict get $branches $name]
    set pads [llength [lmap inst [dict get $branch cells] {expr {[string match *_pad_* [$inst getName]] ? $inst : [continue]}}]]
    set repeaters [expr {[llength [dict get $branch cells]] - $pads}]
    set lengths {}
    foreach net [dict get $branch nets] {
        set lengths [add_lengths $lengths [wire_by_layer $net]]
    }
    set ends [dict get $branch end]
    if {[llength $ends] == 0} {
        fail "branch $name reaches no clock pin"
    }
    set times [lmap pin $ends {arrival $pin $which}]

    # Tap: the pins below the trunk's last net
    set tap {}
    foreach net [dict get $branch nets] {
        foreach iterm [input_loads $net] {
            if {![string match clock_* [[$iterm getInst] getName]]} {
                lappend tap [arrival [sta_pin $iterm] $which]
            }
        }
    }
    table_line $channel [list $name $repeaters $pads [format %.1f [total_length $lengths]] [layer_list $lengths] \
        [expr {[llength $tap] > 0 ? [format %.1f [mean $tap]] : "-"}] [llength $ends] {*}[spread $times]]
    dict incr totals repeaters $repeaters
    dict incr totals pads $pads
    dict set totals wire [expr {[dict get $totals wire] + [total_length $lengths]}]
}
table_line $channel [list total [dict get $totals repeaters] [dict get $totals pads] [format %.1f [dict get $totals wire]]]
close $channel

# Tile pins and port registers
# The port registers are those on paths from the smp_* and to the llr_*
# ports, listed by the stage they belong to.
set port_registers [dict create]
foreach port [get_ports {smp_* llr_*}] {
    if {[get_property $port direction] eq "input"} {
        set clocks [register_clocks [get_fanout -from $port -endpoints_only -flat]]
    } else {
        set clocks [register_clocks [get_fanin -to $port -startpoints_only -flat]]
    }
    foreach clock $clocks {
        set stage [expr {[string match u_dist.u_input.* $clock] ? "u_dist.u_input" :
            [string match u_coll.u_output.* $clock] ? "u_coll.u_output" : "other"}]
        dict set port_registers $stage $clock 1
    }
}
foreach stage {u_dist.u_input u_coll.u_output} {
    if {![dict exists $port_registers $stage]} {
        fail "no port registers in $stage"
    }
}
proc clock_times {names} {
    global which
    lmap name $names {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            fail "no timing pin $name"
        }
        arrival $pin $which
    }
}
set channel [open $out/ports.$corner.tsv w]
table_line $channel {clock_pins count arrival_mean_ps arrival_min_ps arrival_max_ps}
set tile_pins [concat {*}[lmap tile [lsort -dictionary $tiles] {dict get $branches $tile end}]]
table_line $channel [list "tile clk pins" [llength $tile_pins] {*}[spread [lmap pin $tile_pins {arrival $pin $which}]]]
set all_ports {}
foreach stage [lsort [dict keys $port_registers]] {
    set names [dict keys [dict get $port_registers $stage]]
    lappend all_ports {*}$names
    table_line $channel [list "port registers $stage" [llength $names] {*}[spread [clock_times $names]]]
}
table_line $channel [list "port registers" [llength $all_ports] {*}[spread [clock_times $all_ports]]]
close $channel

# Builder's trees below the taps
set channel [open $out/taps.$corner.tsv w]
table_line $channel {branch buffers levels wire_um layers_um registers arrival_mean_ps arrival_min_ps arrival_max_ps}
set tree_cells 0
foreach name $order {
    set tree [dict get $branches $name below]
    if {[llength $tree] == 0} continue
    set lengths {}
    set depth 0
    foreach inst $tree {
        set lengths [add_lengths $lengths [wire_by_layer [output_net $inst]]]
        set level 1
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
            incr level
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        set depth [expr {max($depth, $level)}]
    }
    set ends [dict get $branches $name end]
    set times [lmap pin $ends {arrival $pin $which}]
    table_line $channel [list $name [llength $tree] $depth [format %.1f [total_length $lengths]] [layer_list $lengths] \
        [llength $ends] {*}[spread $times]]
    incr tree_cells [llength $tree]
}
close $channel
set clkbuf_cells [llength [lmap inst [$block getInsts] {expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]}}]]
if {$tree_cells != $clkbuf_cells} {
    fail "$tree_cells clkbuf_* cells below the taps, $clkbuf_cells in the database"
}
puts "PASS $::record $corner: $counted clock_* cells in [dict size $branches] branches, $tree_cells clkbuf_* below the taps,\
    [llength $all_ports] port registers"
