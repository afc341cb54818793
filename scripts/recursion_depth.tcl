# Depth and slack of the worst register-to-register paths into each recursion's state, at SS

proc fail {text} {
    puts "FAIL recursion_depth: $text"
    exit 1
}

foreach name {DEPTH_DEF DEPTH_SDC DEPTH_OUT FLOW_HOME FLOW_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set def $::env(DEPTH_DEF)
set sdc $::env(DEPTH_SDC)
set setup_file [file join [file dirname [file dirname [file normalize [info script]]]] flow mlse_tile setup.tcl]
foreach file [list $def $sdc $setup_file] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}
set path_count 100
set recursions {
    u_forward       forward
    u_acquisition   "backward acquisition"
    u_backward      backward
}

# Layout, libraries and functional constraints
# The flow leaves scan_en free so that hold repair sees the shift paths. Here
# the constraints set it to 0, the functional mode.
source $setup_file
load_platform
set declared -1
set channel [open $def]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} break
}
close $channel
if {$declared <= 0} {
    fail "no components in $def"
}
if {[catch {read_def $def} message]} {
    fail "reading $def: $message"
}
set read [llength [[ord::get_db_block] getInsts]]
if {$read != $declared} {
    fail "$def declares $declared components, $read were read"
}
unset -nocomplain ::scan_en_free
set ::clock_tree_built 0
if {[catch {read_sdc $sdc} message]} {
    fail "reading $sdc: $message"
}
wire_values
estimate_parasitics -placement

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}
}

proc spread {values} {
    set values [lsort -real $values]
    format "%s / %.1f / %s" [lindex $values 0] [median $values] [lindex $values end]
}

# Worst distinct paths into a set of endpoints
# Path enumeration returns some paths more than once, and the repeats use up
# each endpoint's count, so a short enumeration misses worse paths.
# The count is doubled until the slacks of the worst paths with distinct
# pins stop changing. A deeper enumeration can still find another path of
# a slack already in the set, so among equal slacks the paths are taken in
# order of their pins, and runs on several threads pick the same set.
proc distinct_worst {paths count} {
    set ranked [lsort -real -index 0 [lmap path $paths {list [format %.4f [get_property $path slack]] $path}]]
    set found [dict create]
    set cut ""
    foreach entry $ranked {
        lassign $entry slack path
        if {$cut ne "" && $slack > $cut} break
        set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
        if {[dict exists $found $pins]} continue
        dict set found $pins [list $slack $pins $path]
        if {[dict size $found] == $count} {
            set cut $slack
        }
    }
    set found [lsort -real -index 0 [lsort -index 1 [dict values $found]]]
    lrange $found 0 [expr {$count - 1}]
}

proc worst_paths {ends count} {
    set enumerated 2000
    set previous ""
    while {$enumerated <= 128000} {
        set paths [find_timing_paths -from [all_registers] -to $ends -path_delay max -corner ss \
            -group_path_count $enumerated -endpoint_path_count $enumerated -unique_paths_to_endpoint]
        set found [distinct_worst $paths $count]
        set key [lmap entry $found {lindex $entry 0}]
        if {$key eq $previous} {
            set ::enumerated $enumerated
            return [lmap entry $found {lindex $entry 2}]
        }
        set previous $key
        set enumerated [expr {$enumerated * 2}]
    }
    fail "the worst $count paths still change at $enumerated enumerated paths"
}

# Worst paths into each recursion
# Levels are the cells between the launching and the capturing register.
set results {}
foreach {unit label} $recursions {
    set ends [get_pins -quiet $unit.state*/D]
    if {[llength $ends] == 0} {
        fail "no state registers $unit.state* with a D pin"
    }
    set paths [worst_paths $ends $path_count]
    if {[llength $paths] < $path_count} {
        fail "$label: [llength $paths] register-to-register paths into $unit.state*, $path_count wanted"
    }
    set levels {}
    set arrivals {}
    set slacks {}
    set worst_start ""
    set looped 0
    set start_units [dict create]
    foreach path $paths {
        set start [get_full_name [[get_property $path startpoint] instance]]
        set end [get_full_name [[get_property $path endpoint] instance]]
        set cells [dict create]
        set points [get_property $path points]
        foreach point $points {
            set cell [get_full_name [[get_property $point pin] instance]]
            if {$cell ne $start && $cell ne $end} {
                dict set cells $cell 1
            }
        }
        if {[string match $unit.state* $start]} {
            incr looped
        }
        dict incr start_units [lindex [split $start .] 0]
        lappend levels [dict size $cells]
        lappend arrivals [format %.1f [get_property [lindex $points end] arrival]]
        lappend slacks [format %.1f [get_property $path slack]]
        if {$worst_start eq ""} {
            set worst_start "$start to $end"
        }
    }

    # Worst path from any startpoint, as the flow's own report has it
    set any [lindex [find_timing_paths -to $ends -path_delay max -corner ss] 0]
    set any_slack [expr {$any eq "" ? "none" : [format %.1f [get_property $any slack]]}]
    set loop [lindex [find_timing_paths -from [get_cells $unit.state*] -to $ends -path_delay max -corner ss] 0]
    set loop_slack [expr {$loop eq "" ? "none" : [format %.1f [get_property $loop slack]]}]
    set start_units [lsort -integer -decreasing -stride 2 -index 1 $start_units]

    set slacks [lsort -real $slacks]
    lappend results [list $label $unit [llength $ends] [spread $levels] [spread $arrivals] \
        [lindex $slacks 0] [format %.1f [median $slacks]] $looped $loop_slack $any_slack $::enumerated $start_units \
        $worst_start]
}

# Table
set report ""
proc line {text} {
    global report
    puts $text
    append report $text\n
}

line "Worst $path_count register-to-register setup paths into each recursion's state at SS, [file tail $def]"
line [format "%-21s %-24s %4s %-18s %-23s %7s %7s %10s %11s %9s" recursion endpoints ends "levels min/med/max" \
    "arrival ps min/med/max" worst median "from state" "state loop" "any start"]
foreach result $results {
    lassign $result label unit ends levels arrivals worst middle looped loop any
    line [format "%-21s %-24s %4d %-18s %-23s %7s %7s %10d %11s %9s" $label $unit.state*/D $ends $levels $arrivals \
        $worst $middle $looped $loop $any]
}
line "Slack in ps. From state counts the paths that start in the recursion's own state registers. State loop\
    gives the worst path from those registers, any start the worst path from any startpoint, ports included."
foreach result $results {
    lassign $result label unit ends levels arrivals worst middle looped loop any enumerated start_units
    line "$label: paths start in [join [lmap {name number} $start_units {string cat $name " " $number}] {, }]\
        (the same from [expr {$enumerated / 2}] to $enumerated enumerated paths)"
}
foreach result $results {
    line "worst path of [lindex $result 0]: [lindex $result end]"
}
line "PASS recursion_depth: $path_count paths into each of [llength $results] recursions"

set channel [open $::env(DEPTH_OUT) w]
puts -nonewline $channel $report
close $channel
