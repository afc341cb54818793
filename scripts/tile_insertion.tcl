# Mean clock arrival at the tiles' port registers after their clk pins, flat
# across the hierarchy, against the figure that the top's tree pads its own
# registers to (CHECK_TILE_INSERTION, else the top's setting)

# The clock records' register search comes first, so that the flat load's
# verdict ends this check.
source [file join [file dirname [info script]] clock_record_lib.tcl]
source [file join [file dirname [info script]] flat_timing_load.tcl]

# Port registers of one tile, the first flops behind its inputs and the last
# ahead of its outputs, by their clock pins
set first [get_full_name [lindex $tiles 0]]
set port_registers [dict create]
foreach pin [get_pins $first/*] {
    if {![regexp {^(smp|lvl|cfg|llr|adp)_} [get_property $pin lib_pin_name]]} continue
    if {[get_property $pin direction] eq "input"} {
        set clocks [register_clocks [get_fanout -from $pin -endpoints_only -flat]]
    } else {
        set clocks [register_clocks [get_fanin -to $pin -startpoints_only -flat]]
    }
    foreach clock $clocks {
        if {[string first $first/ $clock] == 0} {
            dict set port_registers [string range $clock [string length $first/] end] 1
        }
    }
}
if {[dict size $port_registers] == 0} {
    verdict FAIL "no port registers found in $first"
}
set delays {}
foreach tile $tiles {
    set name [get_full_name $tile]
    set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
    foreach clock [dict keys $port_registers] {
        set pin [get_pins -quiet $name/$clock]
        if {[llength $pin] != 1} {
            verdict FAIL "no clock pin $name/$clock"
        }
        lappend delays [expr {[get_property $pin arrival_max_rise] - $pin_arrival}]
    }
}
set mean [mean $delays]
puts [format "tile insertion: %d port registers in 16 tiles, %.1f to %.1f ps, mean %.1f ps" [llength $delays] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $mean]
if {[llength $missing] > 0} {
    verdict FAIL [join $missing ", "]
}

# Setting of the top's clock stage
# Pads are about 20 ps, so a setting 5 ps off still pads to the same count.
if {[info exists ::env(CHECK_TILE_INSERTION)]} {
    set setting $::env(CHECK_TILE_INSERTION)
} else {
    set channel [open [file join [file dirname [info script]] .. flow mlse_top setup.tcl]]
    set found [regexp {\nset tile_clock_insertion ([0-9.]+)} [read $channel] -> setting]
    close $channel
    if {!$found} {
        verdict FAIL "no tile_clock_insertion in the top's settings"
    }
}
set tolerance 5.0
if {$::corner ne "SS"} {
    verdict PASS [format "mean %.1f ps (the setting is an SS figure)" $mean]
}
if {abs($mean - $setting) > $tolerance} {
    verdict FAIL [format "mean %.1f ps, the top pads to %.1f ps" $mean $setting]
}
verdict PASS [format "mean %.1f ps, the top pads to %.1f ps" $mean $setting]
