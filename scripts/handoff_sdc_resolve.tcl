# Sign-off's reference register on mlse_top's final layout at one corner,
# and the early and late clock arrival of every register of each clock, for
# the hand-off SDC. One corner a session, as sign-off reads its corners.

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
puts $channel "# corner $corners"
puts $channel "# layout $::env(HANDOFF_DEF)"
puts $channel "# parasitics $::env(HANDOFF_SPEF)"
puts $channel "# constraints $sdc"
set chosen {}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        close $channel
        verdict FAIL "at_mean_arrival $clock gives '$words', no reference pin"
    }
    set pin [get_full_name [lindex $words 3]]
    lappend chosen "$clock $pin"
    puts $channel "chosen\t$clock\t$pin"
    set count 0
    foreach register_pin [all_registers -rise_clock $clock -clock_pins] {
        set late [get_property $register_pin arrival_max_rise]
        set early [get_property $register_pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} continue
        puts $channel [format "arrival\t%s\t%s\t%.3f\t%.3f" $clock [get_full_name $register_pin] $late $early]
        incr count
    }
    if {$count == 0} {
        close $channel
        verdict FAIL "no register of $clock has a clock arrival at $corners"
    }
}
close $channel
verdict PASS "$corners [file tail $sdc]: [join $chosen {, }]"
