# Stage delay of the kit's clock buffers against their spacing, at SS on the
# placed top, with clock wires priced on the top's clock layers

source [file join [file dirname [info script]] .. flow mlse_top setup.tcl]
open_top_stage 3_place 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Each chain of four repeaters runs along a row of its own, 10 um from the
# next, and hangs on clk so that it is timed as clock. The stage from the
# second repeater to the third is measured, between a driver and a load
# like its own.
set masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
    BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set spacings {40 60 80 100 120 140}
# The registers and tiles come off clk first, so that the chains' first
# repeaters see a port edge and not that of an unbuffered net over the die.
set clock_net [port_net clk]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
set chains {}
set row 0
foreach master $masters {
    foreach spacing $spacings {
        set y [expr {10.0 + 10.0 * [incr row]}]
        if {20.0 + 3 * $spacing > [$die dx] / double($units) || $y > [$die dy] / double($units)} {
            error "clock stage delay: a chain of $spacing um spacing does not fit in the die"
        }
        set net $clock_net
        set names {}
        for {set index 0} {$index < 4} {incr index} {
            set name stage_${master}_${spacing}_$index
            set net [clock_buffer $name $master [expr {20.0 + $index * $spacing}] $y $net]
            lappend names $name
        }
        lappend chains [list $master $spacing $names]
    }
}
estimate_parasitics -placement

puts "stage: master spacing_um delay_ps ps_per_um slew_ps"
foreach chain $chains {
    lassign $chain master spacing names
    set first [get_property [get_pins [lindex $names 1]/A] arrival_max_rise]
    set last [get_property [get_pins [lindex $names 2]/A] arrival_max_rise]
    set slew [get_property [get_pins [lindex $names 2]/A] slew_max]
    set delay [expr {$last - $first}]
    if {$delay <= 0.0} {
        error "clock stage delay: no arrival along the $master chain at $spacing um"
    }
    puts [format "stage: %s %d %.1f %.3f %.1f" [string map {_ASAP7_75t {}} $master] $spacing $delay \
        [expr {$delay / $spacing}] $slew]
}
