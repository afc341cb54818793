# Worst slack at each port of mlse_top, timed flat or by the top's Liberty
# model that CHECK_TOP_LIB names, for the top views check

source [file join [file dirname [info script]] kit_liberty.tcl]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
set_thread_count $::env(CHECK_THREADS)
file mkdir $out

proc verdict {result text} {
    puts "CHECK $result $::mode $::corner $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

# Setup at SS and TT, hold at FF and TT
set analysis [expr {[info exists ::env(CHECK_ANALYSIS)] ? $::env(CHECK_ANALYSIS) : ""}]
set delays {{SS setup} max {FF hold} min {TT setup} max {TT hold} min}
if {![dict exists $delays "$corner $analysis"]} {
    verdict FAIL "no delay type for '$analysis' at corner $corner"
}
set delay [dict get $delays "$corner $analysis"]

set by_model [expr {[info exists ::env(CHECK_TOP_LIB)] && $::env(CHECK_TOP_LIB) ne ""}]
if {$by_model} {
    set inputs {CHECK_TOP_LIB CHECK_TOP_NETLIST}
} else {
    set inputs {CHECK_TILE_NETLIST CHECK_TOP_NETLIST CHECK_TILE_SPEF CHECK_TOP_SPEF}
}
foreach name $inputs {
    if {![file exists $::env($name)]} {
        verdict FAIL "missing $::env($name)"
    }
}

# Kit views of the corner
read_kit_liberty $corner

# The top's ports, as its routed netlist declares them
set ports {}
set channel [open $::env(CHECK_TOP_NETLIST)]
set in_top 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
        set in_top [expr {$module eq "mlse_top"}]
    } elseif {$in_top && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line \
            -> direction high low name]} {
        lappend ports [list $direction $high $low $name]
    } elseif {$in_top && [llength $ports] > 0} {
        break
    }
}
close $channel
if {[llength $ports] == 0} {
    verdict FAIL "no ports of mlse_top in $::env(CHECK_TOP_NETLIST)"
}

if {$by_model} {
    # The model in a wrapper with the top's ports, so that the constraints
    # read as they do on the netlist
    read_liberty $::env(CHECK_TOP_LIB)
    if {[llength [get_lib_cells -quiet */mlse_top]] != 1} {
        verdict FAIL "no single cell mlse_top in $::env(CHECK_TOP_LIB)"
    }
    set wrapper [open $out/wrapper.v w]
    puts $wrapper "module mlse_top_wrapper ([join [lmap port $ports {lindex $port 3}] {, }]);"
    set bits 0
    foreach port $ports {
        lassign $port direction high low name
        if {$high eq ""} {
            puts $wrapper "  $direction $name;"
            incr bits
        } else {
            puts $wrapper "  $direction \[$high:$low\] $name;"
            incr bits [expr {abs($high - $low) + 1}]
        }
    }
    set connections [lmap port $ports {format ".%s(%s)" [lindex $port 3] [lindex $port 3]}]
    puts $wrapper "  mlse_top u_model ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $out/wrapper.v
    link_design mlse_top_wrapper

    # Every bit of the netlist's ports on the model, and no other pin
    set model_pins [get_pins u_model/*]
    if {[llength $model_pins] != $bits} {
        verdict FAIL "the model has [llength $model_pins] pins, the netlist $bits port bits"
    }
    foreach port [get_ports *] {
        set pin [get_pins -quiet u_model/[get_name $port]]
        if {$pin eq "" || [get_full_name [get_nets -of_objects $pin]] ne [get_name $port]} {
            verdict FAIL "port [get_name $port] of the netlist is not a pin of the model"
        }
    }
} else {
    # Flat, the tile's parasitics read for every placement
    read_verilog $::env(CHECK_TILE_NETLIST)
    read_verilog $::env(CHECK_TOP_NETLIST)
    link_design mlse_top
    set tiles [get_cells -filter "ref_name == mlse_tile" *]
    if {[llength $tiles] != 16} {
        verdict FAIL "[llength $tiles] instances of mlse_tile, not 16"
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
    }
    read_spef $::env(CHECK_TOP_SPEF)
}

# Constraints of the mode as sign-off reads them, but read as before the
# clock tree, so that every port delay counts from its clock port. The model
# has no register to refer a delay to. The port loads are timed only once
# the top's parasitics are read again.
if {$mode ni {func shift}} {
    verdict FAIL "no constraints for mode '$mode'"
}
set ::clock_tree_built 0
read_sdc constraints/mlse_top_$mode.sdc
set_propagated_clock [all_clocks]
if {!$by_model} {
    read_spef $::env(CHECK_TOP_SPEF)
}

# The constraints bound the reset ports from pin to synchronizer without
# the clock's latency, which a Liberty model can't carry, because its checks
# count from its clock pin. Both runs bound them with the latency, so that
# the two compare like for like.
set_max_delay [get_property [get_clocks clk] period] -from [get_ports {rst_n apb_presetn}]

# Worst slack at each data port
set clock_ports [lsort -unique [concat {*}[lmap clock [all_clocks] {
    lmap source [get_property $clock sources] {get_name $source}
}]]]
if {[llength $clock_ports] != 2} {
    verdict FAIL "clock ports $clock_ports, not two"
}
set table [open $out/ports.tsv w]
set count 0
set timed 0
foreach port [lsort -dictionary -unique [lmap port [get_ports *] {get_name $port}]] {
    if {$port in $clock_ports} continue
    set slack [get_property [get_ports $port] slack_$delay]
    if {$slack ne "INF" && ![string is double -strict $slack]} {
        verdict FAIL "unreadable slack '$slack' at $port"
    }
    puts $table [join [list $port [get_property [get_ports $port] direction] $slack] \t]
    incr count
    if {$slack ne "INF"} {
        incr timed
    }
}
close $table
puts "top_views: $count ports, $timed with a $delay path in the $mode mode,\
    [expr {$by_model ? "by the Liberty model" : "flat"}], in $out/ports.tsv"
