# Scan links between clk and apb_pclk in the shift mode, chain by chain

source [file join [file dirname [info script]] flat_timing_load.tcl]

# Chain file
# Each chain starts at its tile's last scan output and runs through the
# top's scan elements in the order that the file gives.
set chains_file $::env(CHECK_TOP_CHAINS)
if {![file exists $chains_file]} {
    verdict FAIL "missing $chains_file"
}
set channel [open $chains_file]
set chains {}
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^chain (\d+) tile (\S+) top (\d+)} $line -> index tile length]} {
        dict set chains $index [list "$tile/scan_out\[3\]"]
        dict set lengths $index $length
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && [info exists index]} {
        dict lappend chains $index $name
    } else {
        verdict FAIL "unparsed line '$line' in $chains_file"
    }
}
close $channel
if {[dict size $chains] != 16} {
    verdict FAIL "[dict size $chains] chains in $chains_file, not 16"
}

# Scan data input of an element: SI on a scan flop, D on a latch
proc data_pin {name} {
    foreach pin {SI D} {
        set found [get_pins -quiet "[string map {\\ \\\\} $name]/$pin"]
        if {$found ne ""} {
            return $found
        }
    }
    verdict FAIL "no SI or D pin on $name"
}

proc clock_arrival {path_end} {
    set points [$path_end points]
    sta::time_sta_ui [[lindex $points 0] arrival]
}

# Links
# A link joins two neighbours of a chain. It lies between the clocks when
# its launch and capture clocks differ.
set report [open $out/links.tsv w]
puts $report "chain\tposition\tfrom\tto\tlaunch\tcapture\tlaunch_arrival_ps\tcapture_arrival_ps\tsetup_ps\thold_ps"
set links 0
set worst_setup 1e9
set worst_hold 1e9
set summary {}
dict for {index names} $chains {
    set crossings 0
    set clocks {}
    for {set position 1} {$position < [llength $names]} {incr position} {
        set to [lindex $names $position]
        set pin [data_pin $to]
        set slacks {}
        foreach side {max min} {
            set ends [sta::find_timing_paths -path_delay $side -to $pin -group_path_count 1 -endpoint_path_count 1]
            if {[llength $ends] != 1} {
                verdict FAIL "no $side path to [get_full_name $pin] in chain $index"
            }
            set end [lindex $ends 0]
            dict set slacks $side [sta::time_sta_ui [$end slack]]
            set launch [get_name [$end startpoint_clock]]
            set capture [get_name [$end endpoint_clock]]
            if {$side eq "min"} {
                set launch_at [clock_arrival $end]
                set capture_at [sta::time_sta_ui [$end target_clk_arrival]]
            }
        }
        lappend clocks $capture
        if {$launch eq $capture} continue
        incr crossings
        incr links
        set setup [dict get $slacks max]
        set hold [dict get $slacks min]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        puts $report [format "%d\t%d\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $index $position \
            [lindex $names $position-1] $to $launch $capture $launch_at $capture_at $setup $hold]
    }
    set pclk [llength [lsearch -all -exact $clocks apb_pclk]]
    lappend summary [format "chain %d: %d top elements, %d on apb_pclk, %d links between the clocks" \
        $index [dict get $lengths $index] $pclk $crossings]
}
close $report
set channel [open $out/chains.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

set text [format "%d links between the clocks" $links]
if {$links > 0} {
    append text [format ", worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
}
if {$links > 0 && ($worst_setup < 0 || $worst_hold < 0)} {
    verdict FAIL $text
}
verdict PASS $text
