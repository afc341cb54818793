# Tile's clock tree at one corner, from the routed database

set ::record clock_record_tile
source [file join [file dirname [info script]] clock_record_lib.tcl]
record_settings
set corner [setting CLOCK_CORNER]
set database $build/mlse_tile/6_final.odb
set parasitics $build/mlse_tile/6_final.spef
need $database $parasitics $repository/constraints/mlse_tile_func.sdc
file mkdir $out
set which [corner_arrival $corner]

read_kit_liberty $corner
read_db $database
read_sdc $repository/constraints/mlse_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef $parasitics
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] drives nothing"
}

# Tree from the clk port down
# Levels count the buffers and gates above a cell, the root being level 1.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    fail "no clk port"
}
set levels [dict create]
set gates {}
set register_pins {}
set pending [list [list [$clock_port getNet] 0 ""]]
while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net level gate
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            lappend gates [list $inst [expr {$level + 1}]]
            dict lappend levels [expr {$level + 1}] $inst
            lappend pending [list [output_net $inst] [expr {$level + 1}] [$inst getName]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            dict lappend levels [expr {$level + 1}] $inst
            lappend pending [list [output_net $inst] [expr {$level + 1}] $gate]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend register_pins [list $iterm $level $gate]
        } else {
            fail "[$inst getName] ($master) on the clock tree is no buffer, gate or register"
        }
    }
}
if {[llength $register_pins] == 0} {
    fail "clk reaches no register"
}
set root [lindex [dict get $levels 1] 0]

# Port registers: the registers behind the data pins
set port_registers [dict create]
set data_ports 0
foreach port [get_ports *] {
    if {![regexp {^(smp|lvl|cfg|llr|adp)_} [get_full_name $port]]} continue
    incr data_ports
    if {[get_property $port direction] eq "input"} {
        set clocks [register_clocks [get_fanout -from $port -endpoints_only -flat]]
    } else {
        set clocks [register_clocks [get_fanin -to $port -startpoints_only -flat]]
    }
    foreach clock $clocks {
        dict set port_registers $clock 1
    }
}
if {$data_ports == 0 || [dict size $port_registers] == 0} {
    fail "no port registers behind $data_ports data ports"
}

# Tree table
# A buffer's kind is its name up to the first number (clkbuf_leaf,
# clkbuf_region, clkbuf for the builder's own), a gate's is ICG.
proc cell_kind {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return ICG
    }
    if {![regexp {^(.*?)_[0-9]} [$inst getName] -> kind]} {
        return [$inst getName]
    }
    return $kind
}

set channel [open $out/tile_tree.$corner.tsv w]
table_line $channel {level buffers gates kinds masters wire_um layers_um arrival_at_inputs_mean_ps}
set total_lengths {}
foreach level [lsort -integer [dict keys $levels]] {
    set cells [dict get $levels $level]
    set masters [dict create]
    set kinds [dict create]
    set lengths {}
    set times {}
    set gate_count 0
    foreach inst $cells {
        dict incr masters [[$inst getMaster] getName]
        dict incr kinds [cell_kind $inst]
        set lengths [add_lengths $lengths [wire_by_layer [output_net $inst]]]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
        lappend times [arrival [sta_pin $input] $which]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr gate_count
        }
    }
    set total_lengths [add_lengths $total_lengths $lengths]
    set master_text [join [lmap {master count} $masters {format %s:%d [regsub {_ASAP7_75t_.*} $master {}] $count}] " "]
    set kind_text [join [lmap {kind count} $kinds {format %s:%d $kind $count}] " "]
    table_line $channel [list $level [expr {[llength $cells] - $gate_count}] $gate_count $kind_text $master_text \
        [format %.1f [total_length $lengths]] [layer_list $lengths] [format %.1f [mean $times]]]
}
set port_lengths [wire_by_layer [$clock_port getNet]]
table_line $channel [list port_net - - - - [format %.1f [total_length $port_lengths]] [layer_list $port_lengths] -]
close $channel

# Clock gates, grouped by where they stand
set gated [dict create]
foreach item $register_pins {
    dict incr gated [lindex $item 2]
}
set groups [dict create]
foreach entry $gates {
    lassign $entry inst level
    set place [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]}]
    set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set driver_kind [cell_kind $driver]
    set key [list $place $level $driver_kind]
    dict lappend groups $key [list [expr {[dict exists $gated [$inst getName]] ? [dict get $gated [$inst getName]] : 0}] \
        [arrival [sta_pin [$inst findITerm CLK]] $which]]
}
set channel [open $out/tile_gates.$corner.tsv w]
table_line $channel {gates_at level driver gates registers_each arrival_at_CLK_mean_ps arrival_min_ps arrival_max_ps}
dict for {key items} $groups {
    lassign $key place level driver_kind
    set counts [lsort -unique -integer [lmap item $items {lindex $item 0}]]
    table_line $channel [list $place $level $driver_kind [llength $items] [join $counts ,] \
        {*}[spread [lmap item $items {lindex $item 1}]]]
}
close $channel

# Register arrivals
set channel [open $out/tile_registers.$corner.tsv w]
table_line $channel {registers count levels drivers arrival_mean_ps arrival_min_ps arrival_max_ps}
set port_times {}
set inner_times {}
set port_levels {}
set inner_levels {}
set drivers [dict create port {} internal {}]
foreach item $register_pins {
    lassign $item iterm level -
    set pin [sta_pin $iterm]
    set name [get_full_name $pin]
    set what [expr {[dict exists $port_registers $name] ? "port" : "internal"}]
    dict update drivers $what kinds {
        dict incr kinds [cell_kind [[[$iterm getNet] getFirstOutput] getInst]]
    }
    if {$what eq "port"} {
        lappend port_times [arrival $pin $which]
        lappend port_levels $level
    } else {
        lappend inner_times [arrival $pin $which]
        lappend inner_levels $level
    }
}
if {[llength $port_times] != [dict size $port_registers]} {
    fail "[dict size $port_registers] port registers, [llength $port_times] of them under the tree"
}
foreach {what times depth} [list port $port_times $port_levels internal $inner_times $inner_levels] {
    set driver_text [join [lmap {kind count} [dict get $drivers $what] {format %s:%d $kind $count}] " "]
    table_line $channel [list $what [llength $times] [join [lsort -unique -integer $depth] ,] $driver_text {*}[spread $times]]
}
table_line $channel [list all [llength $register_pins] - - {*}[spread [concat $port_times $inner_times]]]
close $channel
puts "PASS $::record $corner: root [$root getName], [dict size $levels] levels, [llength $gates] clock gates,\
    [llength $register_pins] registers ([llength $port_times] at ports)"
