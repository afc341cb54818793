# mlse_top static drop on the placed grid

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 3_place

# Each tile draws an assumed TILE_POWER_MW.
set tile_power [expr {$::env(TILE_POWER_MW) * 1e-3}]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $tile_power -corner ss
    }
}

# M8 and M9 carry no resistance in the platform's values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Bump points as voltage sources, one file a rail
set text [read [set channel [open $::env(FLOW_OUT)/power_sources.toml]]]
close $channel
# SS supply
foreach {net volts} {VDD 0.63 VSS 0.0} {
    regexp "sources\\.$net = \\\[(\[^=\]*)\\\]" $text -> body
    set file $::env(FLOW_OUT)/reports/$net.sources.csv
    set channel [open $file w]
    foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
        puts $channel "$x, $y, 1.6, $volts"
    }
    close $channel
    analyze_power_grid -net $net -corner ss -vsrc $file \
        -voltage_file $::env(FLOW_OUT)/reports/$net.voltage.csv
}
