# Port slack of mlse_top by its Liberty model against flat timing

lassign $argv mode corner check model_table flat_table report
set tolerance 10.0
set listed 10

proc verdict {result text} {
    puts "CHECK $result $::mode $::corner $::check $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

# port -> {direction slack}
proc read_ports {file} {
    if {![file exists $file]} {
        verdict FAIL "missing $file"
    }
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    set ports {}
    foreach line [split $text \n] {
        set fields [split $line \t]
        if {[llength $fields] != 3 || [lindex $fields 1] ni {input output}
                || ([lindex $fields 2] ne "INF" && ![string is double -strict [lindex $fields 2]])} {
            verdict FAIL "unparsed line '$line' in $file"
        }
        dict set ports [lindex $fields 0] [lrange $fields 1 2]
    }
    if {[dict size $ports] == 0} {
        verdict FAIL "no ports in $file"
    }
    return $ports
}

set model [read_ports $model_table]
set flat [read_ports $flat_table]
set only_model [lmap port [dict keys $model] {expr {[dict exists $flat $port] ? [continue] : $port}}]
set only_flat [lmap port [dict keys $flat] {expr {[dict exists $model $port] ? [continue] : $port}}]
if {[llength $only_model] + [llength $only_flat] > 0} {
    verdict FAIL "ports listed by one run only: model [lrange $only_model 0 4], flat [lrange $only_flat 0 4]"
}

# Pairs of port, direction, model slack, flat slack and flat minus model
set paired {}
set unconstrained {}
set one_sided {}
dict for {port row} $flat {
    lassign $row direction flat_slack
    set model_slack [lindex [dict get $model $port] 1]
    if {$flat_slack eq "INF" && $model_slack eq "INF"} {
        lappend unconstrained $port
    } elseif {$flat_slack eq "INF" || $model_slack eq "INF"} {
        lappend one_sided "$port (model $model_slack, flat $flat_slack)"
    } else {
        lappend paired [list $port $direction $model_slack $flat_slack [expr {$flat_slack - $model_slack}]]
    }
}
if {[llength $paired] == 0} {
    verdict FAIL "no port with a timed path"
}
set by_difference [lsort -real -decreasing -index 5 [lmap row $paired {
    linsert $row end [expr {abs([lindex $row 4])}]
}]]
set over [lmap row $by_difference {expr {[lindex $row 5] > $tolerance ? $row : [continue]}}]

proc row_line {row} {
    lassign $row port - model_slack flat_slack difference
    format "%-20s %10.1f %10.1f %+10.1f" $port $model_slack $flat_slack $difference
}

# Report
set channel [open $report w]
puts $channel "mlse_top ports, $check at $corner, mode $mode, port delays from the clock ports:\
    slack in ps by the Liberty model and flat, and flat minus model (tolerance $tolerance ps)"
foreach direction {input output} {
    set rows [lsort -real -index 3 [lsearch -all -inline -index 1 $paired $direction]]
    puts $channel "\nWorst $listed ${direction}s of [llength $rows]"
    puts $channel [format "%-20s %10s %10s %10s" port model flat difference]
    foreach row [lrange $rows 0 $listed-1] {
        puts $channel [row_line $row]
    }
}
puts $channel "\nLargest differences"
foreach row [lrange $by_difference 0 $listed-1] {
    puts $channel [row_line $row]
}
puts $channel "\nOver the tolerance: [llength $over]"
foreach row $over {
    puts $channel [row_line $row]
}
puts $channel "\nTimed in one run only: [llength $one_sided]"
foreach line $one_sided {
    puts $channel "  $line"
}
puts $channel "\nNo timed path in either run: [llength $unconstrained]"
puts $channel "  [lsort -dictionary $unconstrained]"
close $channel

lassign [lindex $by_difference 0] port - model_slack flat_slack difference
set text [format "%d ports paired, largest difference %+.1f ps at %s (model %.1f, flat %.1f), worst slack %.1f by\
    the model and %.1f flat, %d with no timed path in either run" [llength $paired] $difference $port \
    $model_slack $flat_slack [tcl::mathfunc::min {*}[lmap row $paired {lindex $row 2}]] \
    [tcl::mathfunc::min {*}[lmap row $paired {lindex $row 3}]] [llength $unconstrained]]
if {[llength $one_sided] > 0} {
    verdict FAIL "[llength $one_sided] ports timed in one run only, first [lindex $one_sided 0]; $text"
}
if {[llength $over] > 0} {
    verdict FAIL "[llength $over] ports over $tolerance ps, first [lindex $over 0 0]; $text"
}
verdict PASS $text
