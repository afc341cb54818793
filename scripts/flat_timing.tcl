# Flat timing of mlse_top across the tile boundary

source [file join [file dirname [info script]] flat_timing_load.tcl]

# Budgets from the top's reference registers
if {![info exists ::port_reference_pins]} {
    verdict FAIL "no reference registers of the top (CHECK_REFERENCES)"
}
dict for {clock name} $::port_reference_pins {
    puts "reference register of $clock: $name"
}

# Unannotated drivers
# The router leaves outputs that nothing reads (an adder's unused carry)
# without wires, so only drivers that reach a load count. A tile's output
# reaches its loads across the boundary, through both files.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set listed [split [string trim [read $channel]] "\n"]
close $channel
set unannotated 0
set inside 0
foreach name $listed {
    set name [string trim $name]
    if {[string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        verdict FAIL "unparsed line '$name' in $out/annotation.rpt"
    }
    set loads 0
    foreach reached [get_fanout -from $driver -pin_levels 1 -flat] {
        if {[get_property $reached is_port]} {
            if {[get_property $reached direction] eq "output"} {
                incr loads
            }
        } elseif {![get_property $reached is_hierarchical] && [get_property $reached direction] eq "input"} {
            incr loads
        }
    }
    if {$loads > 0} {
        incr unannotated
        if {[string match u_tile_* $name]} {
            incr inside
        }
    }
}
if {$unannotated > 0} {
    lappend missing "$unannotated loaded nets without parasitics, $inside of them in tiles"
}

# Worst slack of one class of paths over every path group, or "" where the
# class has no constrained path
proc class_slack {delay file args} {
    report_checks -path_delay $delay {*}$args -format end > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set worst ""
    foreach {match slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Worst slack, overall, across the tile pins and between the clocks
# In the func mode the crossings are bounded for setup only and carry no
# hold check, so that class has no hold path there. In the shift mode one
# tester clock drives both pins, and every scan link between clk and
# apb_pclk registers is timed both ways.
set tile_inputs [get_pins -filter "direction == input" u_tile_*/*]
set tile_outputs [get_pins -filter "direction == output" u_tile_*/*]
set figures {}
set misses {}
foreach {delay name} {max setup min hold} {
    set worst [sta::worst_slack -$delay]
    if {abs($worst) > 1e20} {
        verdict FAIL "no constrained $name path"
    }
    report_checks -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $out/$name.rpt
    set boundary {}
    foreach {way pins} [list into $tile_inputs out_of $tile_outputs] {
        set slack [class_slack $delay $out/$name.$way.rpt -through $pins]
        if {$slack eq ""} {
            verdict FAIL "no $name path $way the tiles ($out/$name.$way.rpt)"
        }
        lappend boundary $slack
    }

    set between ""
    foreach {launch capture} {clk apb_pclk apb_pclk clk} {
        set slack [class_slack $delay $out/$name.$launch.$capture.rpt \
            -from [get_clocks $launch] -to [get_clocks $capture]]
        if {$slack ne "" && ($between eq "" || $slack < $between)} {
            set between $slack
        }
    }
    if {$between eq ""} {
        if {$mode eq "shift" || $name eq "setup"} {
            verdict FAIL "no $name path between the clocks ($out/$name.*.rpt)"
        }
        set between_text "none timed"
    } else {
        set between_text [format %.1f $between]
        if {$between < 0} {
            set ends [sta::find_timing_paths -path_delay $delay -from [get_clocks {clk apb_pclk}] \
                -to [get_clocks {clk apb_pclk}] -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set crossing 0
            foreach end $ends {
                if {[get_name [$end startpoint_clock]] ne [get_name [$end endpoint_clock]]} {
                    incr crossing
                }
            }
            lappend misses [format "%d %s endpoints between the clocks miss, worst %.1f ps" $crossing $name $between]
        }
    }
    dict set figures $name $worst
    lappend summary [format "%s %.1f ps (into tiles %.1f, out of tiles %.1f, between the clocks %s)" \
        $name $worst {*}$boundary $between_text]
}

set text [format "%s, setup TNS %.1f ps" [join $summary {, }] [sta::total_negative_slack -max]]
if {[llength $missing] + [llength $misses] > 0} {
    verdict FAIL "[join [concat $misses $missing] {, }]: $text"
}
if {[dict get $figures setup] < 0 || [dict get $figures hold] < 0} {
    verdict FAIL $text
}
verdict PASS $text
