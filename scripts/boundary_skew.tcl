# Clock skew and insertion delay at the tile boundary, flat

source [file join [file dirname [info script]] flat_timing_load.tcl]

# The tile's port budgets take the top's register at either end of a tile
# port to be clocked at most 30 ps from the tile's own registers.
set limit 30.0

# Clock arrival at a register, midway between early and late
set arrivals {}
proc arrival {pin} {
    global arrivals
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name]} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            verdict FAIL "no clock arrival at $name"
        }
        dict set arrivals $name [expr {($early + $late) / 2.0}]
    }
    return [dict get $arrivals $name]
}

# Clock pins of the registers behind data pins
proc register_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property $pin is_port]} {
            verdict FAIL "[get_full_name $pin] meets a tile pin with no register between"
        }
        if {[get_property $pin is_register_clock]} {
            lappend clocks $pin
            continue
        }
        set clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        if {[llength $clock] != 1} {
            verdict FAIL "no single clock pin beside [get_full_name $pin]"
        }
        lappend clocks $clock
    }
    return $clocks
}

# rst and the scan pins are left out. They reach nearly every flop of the
# tile, not only its port registers.
set worst 0.0
set worst_place ""
set tile_arrivals {}
set top_arrivals {}
set pairs 0
set unread 0
foreach tile [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mlse_tile" *] {get_full_name $cell}]] {
    foreach pin [get_pins $tile/*] {
        if {![regexp {/(smp|lvl|cfg|llr|adp)_} [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} {
            set top_side [register_clocks [get_fanin -to $pin -startpoints_only -flat]]
            set tile_side [register_clocks [get_fanout -from $pin -endpoints_only -flat]]
        } else {
            set top_side [register_clocks [get_fanout -from $pin -endpoints_only -flat]]
            set tile_side [register_clocks [get_fanin -to $pin -startpoints_only -flat]]
        }
        if {[llength $top_side] == 0 && [get_property $pin direction] eq "output"} {
            incr unread
            continue
        }
        if {[llength $top_side] == 0 || [llength $tile_side] == 0} {
            verdict FAIL "[get_full_name $pin] has no register on one side"
        }
        set top_times [lmap clock $top_side {arrival $clock}]
        set tile_times [lmap clock $tile_side {arrival $clock}]
        lappend top_arrivals {*}$top_times
        lappend tile_arrivals {*}$tile_times
        incr pairs [expr {[llength $top_times] * [llength $tile_times]}]
        foreach skew [list [expr {[tcl::mathfunc::max {*}$top_times] - [tcl::mathfunc::min {*}$tile_times]}] \
                          [expr {[tcl::mathfunc::min {*}$top_times] - [tcl::mathfunc::max {*}$tile_times]}]] {
            if {abs($skew) > abs($worst)} {
                set worst $skew
                set worst_place [get_full_name $pin]
            }
        }
    }
}
if {$pairs == 0} {
    verdict FAIL "no register pairs across the tile pins"
}

set text [format "worst skew %+.1f ps at %s (top minus tile, limit %.0f), %d register pairs, %d tile outputs unread;\
    insertion %.1f to %.1f ps at tile port registers, %.1f to %.1f ps at the top's" \
    $worst $worst_place $limit $pairs $unread \
    [tcl::mathfunc::min {*}$tile_arrivals] [tcl::mathfunc::max {*}$tile_arrivals] \
    [tcl::mathfunc::min {*}$top_arrivals] [tcl::mathfunc::max {*}$top_arrivals]]
if {[llength $missing] > 0} {
    verdict FAIL "[join $missing {, }]: $text"
}
if {abs($worst) > $limit} {
    verdict FAIL $text
}
verdict PASS $text
