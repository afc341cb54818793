# Tile pin slack by the tile's Liberty view against flat timing
#
# tclsh tile_views_compare.tcl MODE CORNER ANALYSIS VIEW.tsv FLAT.tsv REPORT

lassign $argv mode corner check view_table flat_table report

# The integration notes (Timing views) hold the view to flat timing within
# 10 ps either way.
set tolerance 10.0
set listed 20

proc verdict {result text} {
    puts "CHECK $result $::mode $::corner $::check $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

proc read_table {file} {
    if {![file exists $file]} {
        verdict FAIL "missing $file"
    }
    set channel [open $file]
    set rows {}
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength [split $line \t]] != 4} {
            verdict FAIL "unparsed line '$line' in $file"
        }
        lassign [split $line \t] pin direction slack far
        dict set rows $pin [list $direction $slack $far]
    }
    close $channel
    if {[dict size $rows] == 0} {
        verdict FAIL "no pins in $file"
    }
    return $rows
}

set view [read_table $view_table]
set flat [read_table $flat_table]
if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} {
    verdict FAIL "the two runs list different tile pins ([dict size $view] and [dict size $flat])"
}

# Pair by pin. Pins whose paths have tile registers at both ends (a scan
# chain that leaves a tile and enters it again) are listed apart: the view
# can't credit the clock path that the two registers share inside the tile,
# so it reads them pessimistic. They fail only where the view is optimistic
# beyond the tolerance.
set paired {}
set looped {}
set unconstrained 0
set one_sided {}
dict for {pin row} $view {
    lassign $row direction view_slack
    lassign [dict get $flat $pin] - flat_slack far
    if {$view_slack eq "INF" && $flat_slack eq "INF"} {
        incr unconstrained
    } elseif {$view_slack eq "INF" || $flat_slack eq "INF"} {
        lappend one_sided "$pin (view $view_slack, flat $flat_slack)"
    } elseif {$far eq "tiles"} {
        lappend looped [list $pin $direction $view_slack $flat_slack [expr {$flat_slack - $view_slack}]]
    } else {
        lappend paired [list $pin $direction $view_slack $flat_slack [expr {$flat_slack - $view_slack}]]
    }
}
if {[llength $paired] == 0} {
    verdict FAIL "no tile pin with a constrained path to the top"
}

# Report
set channel [open $report w]
puts $channel "Tile pins, $check at $corner, mode $mode: slack in ps with the tiles by their Liberty view and flat,\
    and flat minus view (tolerance $tolerance ps)"
foreach {direction heading} {input "into the tiles" output "out of the tiles"} {
    set rows [lsort -real -index 3 [lsearch -all -inline -index 1 $paired $direction]]
    puts $channel "\nWorst $listed pins $heading, of [llength $rows]"
    puts $channel [format "%-28s %10s %10s %10s" pin view flat difference]
    foreach row [lrange $rows 0 [expr {$listed - 1}]] {
        lassign $row pin - view_slack flat_slack difference
        puts $channel [format "%-28s %10.1f %10.1f %+10.1f" $pin $view_slack $flat_slack $difference]
    }
}
proc by_size {rows} {
    lsort -decreasing -command {apply {{a b} {
        expr {abs([lindex $a 4]) < abs([lindex $b 4]) ? -1 : abs([lindex $a 4]) > abs([lindex $b 4])}
    }}} $rows
}
set by_difference [by_size $paired]
set over [lmap row $by_difference {if {abs([lindex $row 4]) > $tolerance} {set row} else continue}]
set looped [by_size $looped]
set optimistic [lmap row $looped {if {[lindex $row 4] < -$tolerance} {set row} else continue}]
foreach {heading rows} [list "Pins over the tolerance" $over \
        "Pins with tile registers at both ends, not held to the tolerance unless optimistic" $looped] {
    puts $channel "\n$heading: [llength $rows]"
    foreach row $rows {
        lassign $row pin - view_slack flat_slack difference
        puts $channel [format "%-28s %10.1f %10.1f %+10.1f" $pin $view_slack $flat_slack $difference]
    }
}
puts $channel "\nUnconstrained in both runs: $unconstrained pins"
puts $channel "Constrained in one run only: [llength $one_sided]"
foreach line $one_sided {
    puts $channel "  $line"
}
close $channel

lassign [lindex $by_difference 0] pin - view_slack flat_slack difference
set worst_view [tcl::mathfunc::min {*}[lmap row $paired {lindex $row 2}]]
set worst_flat [tcl::mathfunc::min {*}[lmap row $paired {lindex $row 3}]]
set text [format "%d pins paired, largest difference %+.1f ps at %s (view %.1f, flat %.1f), worst slack %.1f by\
    the view and %.1f flat, %d unconstrained in both" [llength $paired] $difference $pin $view_slack $flat_slack \
    $worst_view $worst_flat $unconstrained]
if {[llength $looped] > 0} {
    set differences [lmap row $looped {lindex $row 4}]
    append text [format ", %d pins with tile registers at both ends (%+.1f to %+.1f ps)" [llength $looped] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
if {[llength $one_sided] > 0} {
    verdict FAIL "[llength $one_sided] pins constrained in one run only, first [lindex $one_sided 0]; $text"
}
if {[llength $over] > 0} {
    verdict FAIL "[llength $over] pins over $tolerance ps, first [lindex $over 0 0]; $text"
}
if {[llength $optimistic] > 0} {
    verdict FAIL "[llength $optimistic] pins with tile registers at both ends optimistic by over $tolerance ps,\
        first [lindex $optimistic 0 0]; $text"
}
verdict PASS $text
