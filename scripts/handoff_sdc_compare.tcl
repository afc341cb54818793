# Port group slacks of the hand-off SDC against the repository's constraints
#
# tclsh handoff_sdc_compare.tcl DIR REPORT

lassign $argv folder report

# Every budget must refer to the same arrival, so the two agree to the
# figures' rounding.
set tolerance 0.5
set modes {func shift}
set corners {SS TT FF}
set groups {smp llr apb_in apb_out scan_in scan_out all}

proc verdict {result text} {
    puts "CHECK $result handoff-sdc $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

proc read_table {file} {
    if {[catch {open $file} channel]} {
        verdict FAIL "missing $file"
    }
    set rows {}
    foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        lassign $fields group delay slack port
        if {[llength $fields] != 5 || $delay ni {max min} ||
                ($slack ne "INF" && ![string is double -strict $slack])} {
            verdict FAIL "unparsed line '$line' in $file"
        }
        dict set rows $group,$delay [list $slack $port]
    }
    close $channel
    foreach group $::groups {
        foreach delay {max min} {
            if {![dict exists $rows $group,$delay]} {
                verdict FAIL "no $delay slack of $group in $file"
            }
        }
    }
    return $rows
}

# Pairs
set compared {}
set over {}
set largest 0.0
foreach mode $modes {
    foreach corner $corners {
        set repository [read_table [file join $folder repository $mode.$corner.tsv]]
        set handoff [read_table [file join $folder handoff $mode.$corner.tsv]]
        foreach group $groups {
            foreach delay {max min} {
                lassign [dict get $repository $group,$delay] reference port
                lassign [dict get $handoff $group,$delay] slack handoff_port
                if {$reference eq "INF" && $slack eq "INF"} {
                    set difference 0.0
                } elseif {$reference eq "INF" || $slack eq "INF"} {
                    set difference INF
                } else {
                    set difference [expr {$slack - $reference}]
                }
                set row [list $mode $corner [dict get {max setup min hold} $delay] $group $reference $slack \
                    $difference $port $handoff_port]
                lappend compared $row
                if {$difference eq "INF" || abs($difference) > $tolerance} {
                    lappend over $row
                } elseif {abs($difference) > abs($largest)} {
                    set largest $difference
                }
            }
        }
    }
}

# Report
proc figure {value} {
    if {[string is double -strict $value]} {
        return [format %.2f $value]
    }
    return $value
}
set channel [open $report w]
puts $channel "Worst slack in ps of each port group, the repository's constraints against the hand-off SDC,\
    one session a mode and corner (tolerance $tolerance ps)"
puts $channel [format "\n%-6s %-6s %-6s %-9s %12s %12s %10s  %s" mode corner check group repository handoff \
    difference "worst port (repository, hand-off)"]
foreach row $compared {
    lassign $row mode corner check group reference slack difference port handoff_port
    puts $channel [format "%-6s %-6s %-6s %-9s %12s %12s %10s  %s" $mode $corner $check $group [figure $reference] \
        [figure $slack] [figure $difference] [expr {$port eq $handoff_port ? $port : "$port, $handoff_port"}]]
}
close $channel

if {[llength $over]} {
    lassign [lindex $over 0] mode corner check group reference slack difference
    verdict FAIL "[llength $over] of [llength $compared] slacks differ by more than $tolerance ps, first $group\
        $check at $corner in $mode: [figure $reference] against [figure $slack]"
}
verdict PASS [format "%d slacks within %.1f ps, largest difference %+.2f ps" [llength $compared] $tolerance $largest]
