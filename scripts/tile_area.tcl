# Cell count and area of the tile by class and by unit, at synthesis and at each layout

proc fail {text} {
    puts "FAIL tile_area: $text"
    exit 1
}

foreach name {AREA_NETLIST AREA_DEFS AREA_OUT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set netlist $::env(AREA_NETLIST)
set defs $::env(AREA_DEFS)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach file [list {*}$lefs $netlist {*}$defs] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}

# Libraries
set db [odb::dbDatabase_create]
odb::read_lef $db [lindex $lefs 0]
set tech [$db getTech]
if {$tech eq "NULL"} {
    fail "reading [lindex $lefs 0]"
}
foreach lef [lrange $lefs 1 end] {
    if {[odb::read_lef $db $lef] eq "NULL"} {
        fail "reading $lef"
    }
}
set units [$tech getDbUnitsPerMicron]

# Master facts: area in um2, pin directions, whether a pin is a clock
proc master_info {name} {
    global db units master_cache
    if {[info exists master_cache($name)]} {
        return $master_cache($name)
    }
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        return ""
    }
    set pins [dict create]
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        dict set pins [$mterm getName] [$mterm getIoType]
        if {[$mterm getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set master_cache($name) [list $area $pins $clocked]
}

# Synthesis counts every flop at the area of the scan flop that replaces it
# after the floorplan, as the floorplan does when it sizes the core.
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
        return SDF${edge}x${drive}_ASAP7_75t_$flavour
    }
    return $name
}

proc plain {name} {
    string map {\\ {}} [string trim $name]
}

# Synthesized netlist
# Every line must parse and every instance must name a known master, so
# that a damaged netlist cannot pass for a smaller one.
array set net_drivers {}
array set net_loads {}
array set net_port {}
set cells [dict create]
set modules 0
set state top
set line_number 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^\s*$} $line] || [regexp {^\s*//} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} continue
    switch $state {
        header {
            if {[regexp {\);\s*$} $line]} {
                set state top
            }
            continue
        }
        instance {
            if {[regexp {^\s*\);\s*$} $line]} {
                set state top
                continue
            }
            if {![regexp {^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$} $line -> pin expression]} {
                fail "$netlist line $line_number cannot be parsed: [string trim $line]"
            }
            if {![dict exists $pins $pin]} {
                fail "$netlist line $line_number: $master has no pin $pin"
            }
            set expression [string trim $expression]
            if {$expression eq "" || [regexp {^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$} $expression]} continue
            if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?$} $expression -> net bit]} {
                fail "$netlist line $line_number: connection $expression cannot be parsed"
            }
            set net [plain $net]$bit
            if {[dict get $pins $pin] eq "OUTPUT"} {
                lappend net_drivers($net) $name
            } else {
                lappend net_loads($net) $name
            }
            continue
        }
    }
    if {[regexp {^\s*module\s} $line]} {
        incr modules
        if {$modules > 1} {
            fail "$netlist holds more than one module"
        }
        set state [expr {[regexp {\);\s*$} $line] ? "top" : "header"}]
    } elseif {[regexp {^\s*endmodule\s*$} $line]} {
        set state done
    } elseif {[regexp {^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);\s*$} $line -> kind range high low names]} {
        if {$kind ne "output"} continue
        foreach port [split $names ,] {
            set port [plain $port]
            if {$range eq ""} {
                set net_port($port) 1
                continue
            }
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                set net_port($port\[$bit\]) 1
            }
        }
    } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$} $line -> master name]} {
        set name [plain $name]
        set info [master_info $master]
        if {$info eq ""} {
            close $channel
            fail "unknown master $master for $name in $netlist"
        }
        if {[dict exists $cells $name]} {
            fail "$netlist line $line_number: instance $name appears twice"
        }
        set pins [lindex $info 1]
        dict set cells $name $master
        set state instance
    } else {
        close $channel
        fail "$netlist line $line_number cannot be parsed: [string trim $line]"
    }
}
close $channel
if {$state ne "done"} {
    fail "$netlist ends before endmodule"
}
if {[dict size $cells] == 0} {
    fail "no instances in $netlist"
}
set synthesized $cells

# Classes in the order of the table
set classes {
    registers   "registers"
    gates       "clock gates ICG*"
    logic       "combinational logic (synthesized)"
    ports       "port buffers input*, output*"
    clock       "clock tree clkbuf_*, clock_*"
    setup       "setup repair rebuffer*, remap*"
    hold        "hold repair hold*"
    electrical  "slew, cap, wire repair load_slew*, max_length*"
    tie         "tie cells split by repair <register>_N"
    physical    "taps and endcaps"
}
set added_classes {ports clock setup hold electrical tie}

proc classify {name master} {
    global synthesized
    if {[dict exists $synthesized $name]} {
        if {![lindex [master_info $master] 2]} {
            return logic
        }
        return [expr {[string match ICG* $master] ? "gates" : "registers"}]
    }
    if {[regexp {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} $name] && [string match TAPCELL* $master]} {
        return physical
    }
    if {[regexp {^FILLER_} $name]} {
        if {[string match FILLER* $master] || [string match DECAP* $master]} {
            return fill
        }
        return ""
    }
    if {[regexp {^(input|output)\d+$} $name]} {
        return ports
    }
    if {[regexp {^(clkbuf|clock)_} $name]} {
        return clock
    }
    if {[regexp {^(rebuffer|remap)\d+$} $name]} {
        return setup
    }
    if {[regexp {^hold\d+$} $name]} {
        return hold
    }
    if {[regexp {^(load_slew|max_length)\d+$} $name]} {
        return electrical
    }
    if {[regexp {^(.+)_\d+$} $name -> owner] && [dict exists $synthesized $owner] && [string match TIE* $master]} {
        return tie
    }
    return ""
}

proc unit_of {name} {
    if {[regexp {^(u_\w+)\.} $name -> unit]} {
        return $unit
    }
    return mlse_tile
}

# Unit of every cell by the registers that its fan-out reaches
# Registers and clock gates are endpoints and belong to the unit that their
# name gives. Every other cell gets the set of endpoints on its fan-out cone,
# as a bit set, from its loads in reverse topological order. A cell whose
# cone reaches registers of more than one unit goes to the unit with the most
# of them (the first in name order on a tie). A cone with no register goes to
# the tile's outputs when it reaches one.
proc attribute {} {
    global cells net_drivers net_loads net_port owner shared
    set owner [dict create]
    set shared [dict create]
    set endpoints {}
    dict for {name master} $cells {
        if {[lindex [master_info $master] 2]} {
            lappend endpoints [list [unit_of $name] $name]
        }
    }
    set endpoints [lsort -index 0 [lsort -index 1 $endpoints]]
    set index [dict create]
    set ranges [dict create]
    set position 0
    foreach endpoint $endpoints {
        lassign $endpoint unit name
        dict set index $name $position
        dict set owner $name $unit
        if {![dict exists $ranges $unit]} {
            dict set ranges $unit [list $position 0]
        }
        dict set ranges $unit [list [lindex [dict get $ranges $unit] 0] [expr {$position + 1 - [lindex [dict get $ranges $unit] 0]}]]
        incr position
    }

    # Graph of the other cells
    set pending [dict create]
    set successors [dict create]
    set bits [dict create]
    set outputs [dict create]
    set predecessors [dict create]
    dict for {name master} $cells {
        if {[dict exists $index $name]} continue
        dict set pending $name 0
        dict set successors $name {}
        dict set bits $name 0
        dict set outputs $name 0
    }
    foreach net [array names net_drivers] {
        set loads [expr {[info exists net_loads($net)] ? [lsort -unique $net_loads($net)] : {}}]
        foreach driver $net_drivers($net) {
            if {![dict exists $pending $driver]} continue
            if {[info exists net_port($net)]} {
                dict set outputs $driver 1
            }
            foreach load $loads {
                if {[dict exists $index $load]} {
                    dict set bits $driver [expr {[dict get $bits $driver] | (1 << [dict get $index $load])}]
                } elseif {[dict exists $pending $load]} {
                    dict lappend successors $driver $load
                }
            }
        }
    }
    dict for {name next} $successors {
        set next [lsort -unique $next]
        dict set successors $name $next
        dict set pending $name [llength $next]
        foreach load $next {
            dict lappend predecessors $load $name
        }
    }

    set queue [dict keys [dict filter $pending value 0]]
    set done 0
    while {[llength $queue] > 0} {
        set next_queue {}
        foreach name $queue {
            incr done
            set reach [dict get $bits $name]
            set output [dict get $outputs $name]
            foreach load [dict get $successors $name] {
                set reach [expr {$reach | [dict get $bits $load]}]
                set output [expr {$output | [dict get $outputs $load]}]
            }
            dict set bits $name $reach
            dict set outputs $name $output
            if {![dict exists $predecessors $name]} continue
            foreach driver [dict get $predecessors $name] {
                dict incr pending $driver -1
                if {[dict get $pending $driver] == 0} {
                    lappend next_queue $driver
                }
            }
        }
        set queue $next_queue
    }
    if {$done != [dict size $pending]} {
        set looped [dict keys [dict filter $pending value {[1-9]*}]]
        fail "combinational loop through [llength $looped] cells: [join [lrange $looped 0 4] {, }]"
    }

    dict for {name reach} $bits {
        set counts {}
        if {$reach != 0} {
            dict for {unit range} $ranges {
                lassign $range first size
                set part [expr {($reach >> $first) & ((1 << $size) - 1)}]
                if {$part != 0} {
                    lappend counts [list $unit [regexp -all 1 [format %llb $part]]]
                }
            }
        }
        if {[llength $counts] == 0} {
            dict set owner $name [expr {[dict get $outputs $name] ? "outputs" : "none"}]
            continue
        }
        if {[llength $counts] > 1} {
            dict set shared $name 1
        }
        set counts [lsort -integer -decreasing -index 1 [lsort -index 0 $counts]]
        dict set owner $name [lindex $counts 0 0]
    }
}

proc add {key value} {
    global tally
    if {[dict exists $tally $key]} {
        set value [expr {[dict get $tally $key] + $value}]
    }
    dict set tally $key $value
}

proc counted {key} {
    global tally
    expr {[dict exists $tally $key] ? [dict get $tally $key] : 0}
}

# Tally of one stage's cells
proc tally_stage {stage} {
    global cells owner shared stages all_units
    attribute
    lappend stages $stage
    set unclassed {}
    dict for {name master} $cells {
        set class [classify $name $master]
        if {$class eq ""} {
            lappend unclassed "$name ($master)"
            continue
        }
        set area [lindex [master_info $master] 0]
        if {$stage eq "synthesis" && $class eq "registers"} {
            set twin [master_info [scan_twin $master]]
            if {$twin eq ""} {
                fail "no scan twin [scan_twin $master] for $name"
            }
            add $stage,synthesized_flop_area $area
            set area [lindex $twin 0]
        }
        add $stage,$class 1
        add area,$stage,$class $area
        if {$class in {fill physical}} continue
        set unit [dict get $owner $name]
        dict set all_units $unit 1
        set column [expr {$class in {registers gates logic} ? $class : "added"}]
        if {$column eq "added"} {
            add $stage,$unit,$class 1
            add area,$stage,$unit,$class $area
        }
        add $stage,$unit,$column 1
        add area,$stage,$unit,$column $area
        add area,$stage,$unit $area
        if {[dict exists $shared $name]} {
            add $stage,$unit,shared 1
            add $stage,shared 1
            add area,$stage,shared $area
        }
    }
    if {[llength $unclassed] > 0} {
        fail "$stage has [llength $unclassed] cell(s) in no class: [join [lrange $unclassed 0 4] {, }]"
    }
    set absent 0
    dict for {name master} $::synthesized {
        if {![dict exists $cells $name]} {
            incr absent
        }
    }
    add $stage,absent $absent
}

set stages {}
set tally [dict create]
set all_units [dict create]
tally_stage synthesis

# Each layout
proc declared_components {def} {
    set channel [open $def]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> count]} {
            close $channel
            return $count
        }
    }
    close $channel
    return -1
}

foreach def $defs {
    set stage [file rootname [file tail $def]]
    set declared [declared_components $def]
    if {$declared <= 0} {
        fail "no components in $def"
    }
    if {[catch {odb::read_def $tech $def} chip] || $chip eq "NULL"} {
        fail "reading $def: $chip"
    }
    set block [$chip getBlock]
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[master_info $master] eq ""} {
            fail "unknown master $master for [$inst getName] in $def"
        }
        dict set cells [plain [$inst getName]] $master
    }
    if {[dict size $cells] != $declared} {
        fail "$def declares $declared components, [dict size $cells] were read"
    }
    array unset net_drivers
    array unset net_loads
    array unset net_port
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend net_drivers($name) [plain [[$iterm getInst] getName]]
            } elseif {[$iterm isInputSignal]} {
                lappend net_loads($name) [plain [[$iterm getInst] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set net_port($name) 1
            }
        }
    }
    tally_stage $stage
    odb::dbChip_destroy $chip
}

# Tables
set report ""
proc line {text} {
    global report
    puts $text
    append report $text\n
}

proc row {label values} {
    set text [format "%-48s" $label]
    foreach value $values {
        if {[string is double -strict $value] && ![string is integer -strict $value]} {
            set value [format %.3f $value]
        }
        append text [format " %10s" $value]
    }
    line [string trimright $text]
}

proc sum {values} {
    tcl::mathop::+ 0 {*}$values
}

set header [concat {*}[lmap stage $stages {list $stage um2}]]
line "Cells by class, count and cell area (um2)"
row class $header
foreach {class label} $classes {
    row $label [concat {*}[lmap stage $stages {list [counted $stage,$class] [counted area,$stage,$class]}]]
}
set counted_classes [dict keys $classes]
row "total (fill and decap excluded)" [concat {*}[lmap stage $stages {
    list [sum [lmap class $counted_classes {counted $stage,$class}]] [sum [lmap class $counted_classes {counted area,$stage,$class}]]
}]]
row "of which added by the layout" [concat {*}[lmap stage $stages {
    list [sum [lmap class $added_classes {counted $stage,$class}]] [sum [lmap class $added_classes {counted area,$stage,$class}]]
}]]
row "fill and decap FILLER_* (not in the total)" [concat {*}[lmap stage $stages {list [counted $stage,fill] [counted area,$stage,fill]}]]
row "synthesized cells not in the stage" [concat {*}[lmap stage $stages {list [counted $stage,absent] ""}]]
line "Synthesis registers are counted at their scan twin's area (DFFHQNx1 as SDFHx1 and so on),"
line "[format %.3f [counted area,synthesis,registers]] um2 against [format %.3f [counted synthesis,synthesized_flop_area]] um2 as synthesized."
line ""

set unit_order [lsort [lsearch -all -inline -not -regexp [dict keys $all_units] {^(mlse_tile|outputs|none)$}]]
foreach extra {mlse_tile outputs none} {
    if {[dict exists $all_units $extra]} {
        lappend unit_order $extra
    }
}
set unit_labels {mlse_tile "mlse_tile (own registers)" outputs "tile outputs only" none "no register or output"}
foreach stage $stages {
    line "Cells by unit in $stage, count and cell area (um2)"
    row unit {registers um2 "clock gates" um2 logic um2 added um2 "total um2" shared}
    foreach unit $unit_order {
        set label [expr {[dict exists $unit_labels $unit] ? [dict get $unit_labels $unit] : $unit}]
        set values {}
        foreach column {registers gates logic added} {
            lappend values [counted $stage,$unit,$column] [counted area,$stage,$unit,$column]
        }
        row $label [list {*}$values [counted area,$stage,$unit] [counted $stage,$unit,shared]]
    }
    set values {}
    foreach column {registers gates logic added} {
        lappend values [sum [lmap unit $unit_order {counted $stage,$unit,$column}]] \
            [sum [lmap unit $unit_order {counted area,$stage,$unit,$column}]]
    }
    row total [list {*}$values [sum [lmap unit $unit_order {counted area,$stage,$unit}]] [counted $stage,shared]]
    row "taps and endcaps (no unit)" [list {*}[lrepeat 6 ""] [counted $stage,physical] [counted area,$stage,physical] \
        [counted area,$stage,physical]]
    line "Logic and added cells go to the unit whose registers and clock gates their fan-out reaches."
    line "[counted $stage,shared] cells ([format %.3f [counted area,$stage,shared]] um2) reach those of more than one unit\
        and are given to the unit with the most of them, the first by name on a tie."
    line ""

    if {[sum [lmap class $added_classes {counted $stage,$class}]] == 0} continue
    line "Cells added by the layout in $stage by unit, count and cell area (um2)"
    row unit [concat {*}[lmap class $added_classes {list $class um2}]]
    foreach unit $unit_order {
        set label [expr {[dict exists $unit_labels $unit] ? [dict get $unit_labels $unit] : $unit}]
        row $label [concat {*}[lmap class $added_classes {list [counted $stage,$unit,$class] [counted area,$stage,$unit,$class]}]]
    }
    line ""
}

line "PASS tile_area: every cell of [join $stages {, }] is in exactly one class"
set channel [open $::env(AREA_OUT) w]
puts -nonewline $channel $report
close $channel
