# Sign-off's reference register of each clock on mlse_top's final layout at
# one corner, for that corner's hand-off SDC. One corner a session, as
# sign-off reads its corners.
#
# One register for all three corners does not serve: on release 1.1's
# layout the register nearest sign-off's own at every corner, in late and
# early arrival, was still 1.51 ps from it at SS, against the hand-off
# comparison's 0.5 ps.

source [file join [file dirname [info script]] handoff_layout.tcl]
set sdc $::env(HANDOFF_SDC)
set clocks {clk apb_pclk}
if {[llength $corners] != 1} {
    verdict FAIL "one corner a session, not '$corners'"
}

# The repository's constraints as sign-off reads them, behind the built
# tree, then the same procedure again for each clock
set ::clock_tree_built 1
read_sdc $sdc
set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# at_mean_arrival with the corner $corners loaded alone"
puts $channel "# layout $::env(HANDOFF_DEF)"
puts $channel "# parasitics $::env(HANDOFF_SPEF)"
puts $channel "# constraints $sdc"
puts $channel "clock\tpin\tlate arrival (ps)\tearly arrival (ps)"
set chosen {}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        close $channel
        verdict FAIL "at_mean_arrival $clock gives '$words', no reference pin"
    }
    set pin [lindex $words 3]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        close $channel
        verdict FAIL "[get_full_name $pin] of $clock has no clock arrival at $corners"
    }
    lappend chosen "$clock [get_full_name $pin]"
    puts $channel [format "%s\t%s\t%.2f\t%.2f" $clock [get_full_name $pin] $late $early]
}
close $channel
verdict PASS "$corners [file tail $sdc]: [join $chosen {, }]"
