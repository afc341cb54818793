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

proc cell_of {name} {
    get_cells [string map {\\ \\\\} $name]
}

proc is_latch {name} {
    string match DLL* [get_property [cell_of $name] ref_name]
}

# Links
# A link joins two neighbours of a chain. It lies between the clocks when
# its launch and capture clocks differ, and then it must leave a lock-up
# latch. A link into a latch lies between the clocks only when the latch is
# not on the clock that launches into it.
set report [open $out/links.tsv w]
puts $report "chain\tposition\tfrom\tto\tlaunch\tcapture\tlaunch_arrival_ps\tcapture_arrival_ps\tsetup_ps\thold_ps"
set links 0
set worst_setup 1e9
set worst_hold 1e9
set faults {}
set summary {}
dict for {index names} $chains {
    set crossings 0
    set clocks {}
    for {set position 1} {$position < [llength $names]} {incr position} {
        set from [lindex $names $position-1]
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
        if {[is_latch $to]} {
            lappend faults "chain $index: lock-up latch $to on $capture behind a flop of $launch"
        } elseif {![is_latch $from]} {
            lappend faults "chain $index: $from ($launch) to $to ($capture) without a lock-up latch"
        }
        set setup [dict get $slacks max]
        set hold [dict get $slacks min]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        puts $report [format "%d\t%d\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $index $position \
            $from $to $launch $capture $launch_at $capture_at $setup $hold]
    }
    if {$crossings > 1} {
        lappend faults "chain $index crosses between the clocks $crossings times"
    }

    # The scan output counts from the clock that launches it
    set ends [sta::find_timing_paths -path_delay max -to [get_ports "scan_out\\\[$index\\\]"] -group_path_count 1]
    if {[llength $ends] != 1} {
        verdict FAIL "no path to scan_out\[$index\]"
    }
    set launch [get_name [[lindex $ends 0] startpoint_clock]]
    set reference [get_name [[lindex $ends 0] endpoint_clock]]
    if {$launch ne $reference} {
        lappend faults "scan_out\[$index\] launched by $launch counts from $reference"
    }
    set pclk [llength [lsearch -all -exact $clocks apb_pclk]]
    lappend summary [format "chain %d: %d top elements, %d on apb_pclk, %d links between the clocks, scan_out on %s" \
        $index [dict get $lengths $index] $pclk $crossings $launch]
}
close $report
set channel [open $out/chains.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

# Hold exception of the shift mode
# The constraints lift hold on D pins between the clocks while shifting.
# That holds only where each such pin is a scan flop's D with SE at 1, or
# the D of a flop off the chains whose outputs reach, through at most one
# more such flop, only D pins of scan flops with SE at 1 and functional
# outputs, which no tester strobes while shifting.
proc shifted_scan_flop {cell} {
    set enable [get_pins -quiet [get_full_name $cell]/SE]
    expr {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"}
}

proc reaches_only_data {cell depth} {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end [get_fanout -from $output -endpoints_only -flat] {
            if {$end eq $output} continue
            if {[get_property $end is_port]} {
                if {[string match scan_out* [get_full_name $end]]} {
                    return 0
                }
                continue
            }
            set reader [get_cells -of_objects $end]
            set port [lindex [split [get_full_name $end] /] end]
            if {$port eq "D" && [shifted_scan_flop $reader]} continue
            if {$port eq "D" && $depth > 0 && [get_pins -quiet [get_full_name $reader]/SE] eq ""
                && [reaches_only_data $reader [expr {$depth - 1}]]} continue
            return 0
        }
    }
    return 1
}

set excepted 0
if {$mode eq "shift"} {
    foreach {launch capture} {apb_pclk clk clk apb_pclk} {
        foreach pin [all_registers -clock $capture -edge_triggered -data_pins] {
            if {![string match */D [get_full_name $pin]]} continue
            set ends [sta::find_timing_paths -path_delay max -from [get_clocks $launch] -to $pin -group_path_count 1]
            if {[llength $ends] == 0} continue
            incr excepted
            set cell [get_cells -of_objects $pin]
            if {[shifted_scan_flop $cell]} continue
            if {[get_pins -quiet [get_full_name $cell]/SE] eq "" && [reaches_only_data $cell 1]} continue
            lappend faults "[get_full_name $pin] ($launch to $capture) is read in the shift mode"
        }
    }
}

set text [format "%d links between the clocks" $links]
if {$links > 0} {
    append text [format ", worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
}
if {$mode eq "shift"} {
    append text [format ", %d D pins between the clocks unread while shifting" $excepted]
}
if {[llength $faults] > 0} {
    set channel [open $out/faults.txt w]
    puts $channel [join $faults "\n"]
    close $channel
    verdict FAIL "$text, [llength $faults] faults, first: [lindex $faults 0] ($out/faults.txt)"
}
if {$links > 0 && ($worst_setup < 0 || $worst_hold < 0)} {
    verdict FAIL $text
}
verdict PASS $text
