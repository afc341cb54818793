# Reference pins that at_mean_arrival gives on mlse_top's final layout, for
# the hand-off SDC

source [file join [file dirname [info script]] handoff_layout.tcl]
set sdc $::env(HANDOFF_SDC)
set clocks {clk apb_pclk}

# The repository's constraints as sign-off reads them, behind the built
# tree, then the same procedure again for each clock
set ::clock_tree_built 1
read_sdc $sdc
set rows {}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        verdict FAIL "at_mean_arrival $clock gives '$words', no reference pin"
    }
    set pin [lindex $words 3]
    set means [lmap corner $corners {
        format "%s %.2f" $corner [mean_clock_arrival $clock $corner]
    }]
    lappend rows [list $clock [get_full_name $pin] [join $means {, }]]
}

set channel [open $::env(HANDOFF_OUT) w]
puts $channel "# at_mean_arrival with the corners $corners loaded together"
puts $channel "# layout $::env(HANDOFF_DEF)"
puts $channel "# parasitics $::env(HANDOFF_SPEF)"
puts $channel "# constraints $sdc"
puts $channel "clock\tpin\tmean arrival (ps)"
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel
foreach row $rows {
    puts "reference [join $row { }]"
}
verdict PASS "[join $corners +] [file tail $sdc]: [join [lmap row $rows {lrange $row 0 1}] {, }]"
