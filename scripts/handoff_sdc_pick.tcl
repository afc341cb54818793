# The hand-off SDC's reference register for each clock, from the
# resolver's tables of the corners
#
# tclsh handoff_sdc_pick.tcl OUT.tsv SS.txt TT.txt FF.txt
#
# A budget counts from the reference pin's late arrival for setup and from
# its early arrival for hold, and sign-off picks a register of its own at
# each corner. The register picked here is the one whose late and early
# arrivals come nearest sign-off's register at every corner: on release
# 1.1's layout the register nearest the mean arrival at all three corners
# together was 0.11 ps from it, but its late arrival lay 1.61 ps from that
# of sign-off's register at SS, and its early arrival 1.39 ps.

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh handoff_sdc_pick.tcl OUT.tsv CORNER.txt..."
    exit 2
}
set tables [lassign $argv out]

proc fail {text} {
    puts "CHECK FAIL $text"
    exit 1
}

set corners {}
set chosen {}
set arrivals {}
set notes {}
foreach table $tables {
    if {![file exists $table]} {
        fail "missing $table"
    }
    set channel [open $table]
    set corner ""
    foreach line [split [string trimright [read $channel] \n] \n] {
        if {[regexp {^# corner (\S+)$} $line -> corner]} {
            lappend corners $corner
            continue
        }
        if {[string match #* $line]} {
            lappend notes $line
            continue
        }
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            chosen {
                if {[llength $fields] != 3} { fail "unparsed line '$line' in $table" }
                dict set chosen [lindex $fields 1] $corner [lindex $fields 2]
            }
            arrival {
                lassign $fields -> clock pin late early
                if {[llength $fields] != 5 || ![string is double -strict $late] || ![string is double -strict $early]} {
                    fail "unparsed line '$line' in $table"
                }
                dict set arrivals $clock $pin $corner [list $late $early]
            }
            default {
                fail "unparsed line '$line' in $table"
            }
        }
    }
    close $channel
    if {$corner eq ""} {
        fail "$table names no corner"
    }
}
if {[llength [lsort -unique $corners]] != [llength $tables]} {
    fail "corners '$corners' from [llength $tables] tables"
}
if {![dict size $chosen]} {
    fail "no clock in $tables"
}

set rows {}
dict for {clock by_corner} $chosen {
    if {[dict size $by_corner] != [llength $corners]} {
        fail "$clock has sign-off's register at [dict keys $by_corner] only"
    }
    set best {}
    dict for {pin times} [dict get $arrivals $clock] {
        if {[dict size $times] != [llength $corners]} continue
        set worst 0.0
        set gaps {}
        foreach corner $corners {
            set own [dict get $by_corner $corner]
            if {![dict exists $arrivals $clock $own $corner]} {
                fail "sign-off's register $own of $clock has no arrival at $corner"
            }
            lassign [dict get $arrivals $clock $own $corner] own_late own_early
            lassign [dict get $times $corner] late early
            set gap [expr {max(abs($late - $own_late), abs($early - $own_early))}]
            lappend gaps [format "%s %.2f" $corner $gap]
            set worst [expr {max($worst, $gap)}]
        }
        lappend best [list $worst $pin [join $gaps {, }]]
    }
    if {![llength $best]} {
        fail "no register of $clock has an arrival at every corner"
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $best]] 0] worst pin gaps
    lappend rows [list $clock $pin $gaps]
}

set channel [open $out w]
puts $channel "# the register nearest sign-off's own at each corner in late and early arrival"
foreach note [lsort -unique $notes] {
    if {![string match "# corner*" $note]} {
        puts $channel $note
    }
}
puts $channel "clock\tpin\tlargest gap to sign-off's register (ps)"
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
puts "CHECK PASS [join $corners +]: [join [lmap row $rows {format "%s {%s} (%s)" {*}$row}] {, }]"
