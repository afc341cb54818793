# Worst slack through each tile pin, in mlse_top timed flat or with the tiles
# by their Liberty view, for the tile views check

source [file join [file dirname [info script]] flat_timing_load.tcl]

if {[llength $missing] > 0} {
    verdict FAIL [join $missing {, }]
}

# The functional constraints bound the crossings between clk and apb_pclk
# without the clocks' latency. A tile's view holds its own clock tree inside
# its arcs, so a crossing that meets a tile pin (a tile's scan output into a
# scan flop of apb_pclk) reads the tile's insertion more by the view than
# flat. Both runs bound the crossings with the latency, so that the two
# compare like for like. The shift mode times them as paths of one clock.
if {$mode eq "func"} {
    set core_period [get_property [get_clocks clk] period]
    set_max_delay $core_period -from [get_clocks clk] -to [get_clocks apb_pclk]
    set_max_delay $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
}

# Setup at SS and TT, hold at FF and TT
set analysis [expr {[info exists ::env(CHECK_ANALYSIS)] ? $::env(CHECK_ANALYSIS) : ""}]
set delays {{SS setup} max {FF hold} min {TT setup} max {TT hold} min}
if {![dict exists $delays "$corner $analysis"]} {
    verdict FAIL "no delay type for '$analysis' at corner $corner"
}
set delay [dict get $delays "$corner $analysis"]

# Slack of the worst path through a pin. A tile pin is a pin of a leaf cell
# when the tile is timed by its view. Timed flat, it is a hierarchical pin
# with no slack of its own, so its worst path is found at the leaf loads on
# its far side: inside the tile for an input, outside it for an output.
proc worst_through {pin tile} {
    global by_view delay
    if {$by_view} {
        return [get_property $pin slack_$delay]
    }
    set inward [expr {[get_property $pin direction] eq "input"}]
    set worst INF
    foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
        if {[get_property $load is_port] || [get_property $load is_hierarchical]} continue
        if {[get_property $load direction] ne "input"} continue
        if {[string match $tile/* [get_full_name $load]] != $inward} continue
        set slack [get_property $load slack_$delay]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# What lies at the far end of the paths through a pin, timed flat: top
# registers and ports, other tile pins' registers, or both. A scan chain that
# leaves a tile and enters it again has tile registers at both ends, and a
# Liberty view can't share the tile's clock tree between them.
proc far_side {pin tile} {
    global by_view
    if {$by_view} {
        return -
    }
    if {[get_property $pin direction] eq "input"} {
        set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
        set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    set sides {}
    foreach end $ends {
        if {[get_property $end is_hierarchical]} continue
        dict set sides [expr {[regexp {^u_tile_[0-9]+/} [get_full_name $end]] ? "tiles" : "top"}] 1
    }
    switch [lsort [dict keys $sides]] {
        {} { return none }
        top { return top }
        tiles { return tiles }
        default { return both }
    }
}

set table [open $out/pins.tsv w]
set count 0
foreach tile [lsort -dictionary [lmap cell $tiles {get_full_name $cell}]] {
    foreach pin [get_pins $tile/*] {
        set direction [get_property $pin direction]
        if {[get_name $pin] eq "clk" || $direction ni {input output}} continue
        set slack [worst_through $pin $tile]
        if {$slack ne "INF" && ![string is double -strict $slack]} {
            verdict FAIL "unreadable slack '$slack' at [get_full_name $pin]"
        }
        puts $table [join [list [get_full_name $pin] $direction $slack [far_side $pin $tile]] \t]
        incr count
    }
}
close $table
puts "tile_views: $count tile pins, $mode mode, $delay slack [expr {$by_view ? "by the Liberty view" : "flat"}], in $out/pins.tsv"
