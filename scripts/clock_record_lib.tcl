# Shared procs of the clock record scripts

source [file join [file dirname [info script]] kit_liberty.tcl]

proc fail {text} {
    puts "FAIL $::record: $text"
    exit 1
}

# read_kit_liberty ends through verdict
proc verdict {result text} {
    fail $text
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set repository [file dirname [file dirname [file normalize [info script]]]]

proc record_settings {} {
    set ::build [setting CLOCK_BUILD]
    set ::out [setting CLOCK_OUT]
    set_thread_count [setting CLOCK_THREADS]
}

proc need {args} {
    foreach file $args {
        if {![file readable $file]} {
            fail "missing $file"
        }
    }
}

proc mean {values} {
    if {[llength $values] == 0} {
        return nan
    }
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# mean, min and max as one formatted string
proc spread {values} {
    if {[llength $values] == 0} {
        fail "no values to summarize"
    }
    format "%.1f %.1f %.1f" [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Late arrival at SS and TT, early at FF, as setup and hold read them
proc corner_arrival {corner} {
    switch $corner {
        SS {return max}
        TT {return max}
        FF {return min}
    }
    fail "corner $corner is neither SS, TT nor FF"
}

# Timing pin of a database pin
proc sta_pin {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# A number read from the timer, or a failure
proc arrival {pin which} {
    set value [get_property $pin arrival_${which}_rise]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        fail "no $which clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Clock pins of the registers at the given timing pins (ports skipped). A
# pin of another cell ends through the caller's verdict.
proc register_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        if {[get_property $pin is_register_clock]} {
            lappend clocks [get_full_name $pin]
            continue
        }
        set clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        if {[llength $clock] != 1} {
            verdict FAIL "no single clock pin beside [get_full_name $pin]"
        }
        lappend clocks [get_full_name $clock]
    }
    return $clocks
}

# Routed length of a net in um, by layer, from the database's wire
proc wire_by_layer {net} {
    set wire [$net getWire]
    set lengths [dict create]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    set points [dict create]
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
                || $opcode == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [[$decoder getLayer] getName]
            set last [dict get $points [$decoder getJunctionValue]]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set points [$decoder getJunctionId] $point
            if {$last ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]))
                    / double($units)}]
                set lengths [add_lengths $lengths [list $layer $length]]
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set bottom [[$via getBottomLayer] getName]
            set top [[$via getTopLayer] getName]
            set layer [expr {$layer eq $bottom ? $top : $bottom}]
            if {$last ne ""} {
                dict set points [$decoder getJunctionId] $last
            }
        }
    }
    return $lengths
}

proc add_lengths {total lengths} {
    dict for {layer length} $lengths {
        if {![dict exists $total $layer]} {
            dict set total $layer 0.0
        }
        dict set total $layer [expr {[dict get $total $layer] + $length}]
    }
    return $total
}

proc total_length {lengths} {
    tcl::mathop::+ 0.0 {*}[dict values $lengths]
}

# Layers with at least 1 um, longest first; shorter pin access in brackets
proc layer_list {lengths} {
    set long {}
    set short {}
    foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $lengths] {
        if {$length >= 1.0} {
            lappend long [format %s:%.0f $layer $length]
        } else {
            lappend short $layer
        }
    }
    if {[llength $short] > 0} {
        lappend long "([join [lsort -dictionary $short] ,])"
    }
    join $long " "
}

proc table_line {channel values} {
    puts $channel [join $values "\t"]
    puts [join $values "\t"]
}
