# Flat timing of mlse_top across the tile boundary

source [file join [file dirname [info script]] flat_timing_load.tcl]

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

# Worst slack, overall and across the tile pins
set tile_inputs [get_pins -filter "direction == input" u_tile_*/*]
set tile_outputs [get_pins -filter "direction == output" u_tile_*/*]
set figures {}
foreach {delay name} {max setup min hold} {
    set worst [sta::worst_slack -$delay]
    if {abs($worst) > 1e20} {
        verdict FAIL "no constrained $name path"
    }
    report_checks -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $out/$name.rpt
    set boundary {}
    foreach {way pins} [list into $tile_inputs out_of $tile_outputs] {
        report_checks -path_delay $delay -through $pins -format end > $out/$name.$way.rpt
        set channel [open $out/$name.$way.rpt]
        set text [read $channel]
        close $channel
        if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
            verdict FAIL "no $name path $way the tiles ($out/$name.$way.rpt)"
        }
        lappend boundary $slack
    }
    dict set figures $name $worst
    lappend summary [format "%s %.1f ps (into tiles %.1f, out of tiles %.1f)" $name $worst {*}$boundary]
}

set text [format "%s, setup TNS %.1f ps" [join $summary {, }] [sta::total_negative_slack -max]]
if {[llength $missing] > 0} {
    verdict FAIL "[join $missing {, }]: $text"
}
if {[dict get $figures setup] < 0 || [dict get $figures hold] < 0} {
    verdict FAIL $text
}
verdict PASS $text
