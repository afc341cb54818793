# mlse_top flat, every tile by its routed netlist and parasitics, or by the
# Liberty view that CHECK_TILE_LIB names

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

# Kit views of the corner
read_kit_liberty $corner

# Netlists, tile first, or the tile's view
set by_view [expr {[info exists ::env(CHECK_TILE_LIB)] && $::env(CHECK_TILE_LIB) ne ""}]
if {$by_view} {
    set inputs {CHECK_TILE_LIB CHECK_TOP_NETLIST}
} else {
    set inputs {CHECK_TILE_NETLIST CHECK_TOP_NETLIST CHECK_TILE_SPEF}
}
foreach name $inputs {
    if {![file exists $::env($name)]} {
        verdict FAIL "missing $::env($name)"
    }
}
if {$by_view} {
    read_liberty $::env(CHECK_TILE_LIB)
} else {
    read_verilog $::env(CHECK_TILE_NETLIST)
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design mlse_top

# Parasitics, one copy of the tile's for each placement
set tiles [get_cells -filter "ref_name == mlse_tile" *]
if {[llength $tiles] != 16} {
    verdict FAIL "[llength $tiles] instances of mlse_tile, not 16"
}
if {!$by_view} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(CHECK_TILE_SPEF)
    }
}

# Without the top's own parasitics the run still gives its figures, but
# fails.
set missing {}
if {[file exists $::env(CHECK_TOP_SPEF)]} {
    read_spef $::env(CHECK_TOP_SPEF)
} else {
    lappend missing "no top parasitics"
}

# Reference registers of the port budgets
# Read flat, at_mean_arrival would count every tile register into the mean
# and pick one of them. Where CHECK_REFERENCES names the resolver's table of
# the top's own registers (tiles by their views, as sign-off times the top),
# the constraints take those instead.
if {[info exists ::env(CHECK_REFERENCES)] && $::env(CHECK_REFERENCES) ne ""} {
    set table $::env(CHECK_REFERENCES)
    if {![file exists $table]} {
        verdict FAIL "missing $table"
    }
    set channel [open $table]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lsearch -exact $lines "# at_mean_arrival with the corner $corner loaded alone"] < 0
            || [lsearch -exact $lines "# constraints constraints/mlse_top_$mode.sdc"] < 0} {
        verdict FAIL "$table is not resolved for $mode at $corner"
    }
    set ::port_reference_pins {}
    foreach line $lines {
        if {[string match #* $line] || [string match "clock\t*" $line]} continue
        lassign [split $line \t] clock name
        if {$clock ni {clk apb_pclk} || [llength [get_pins -quiet $name]] != 1} {
            verdict FAIL "unparsed line '$line' in $table"
        }
        dict set ::port_reference_pins $clock $name
    }
    if {[lsort [dict keys $::port_reference_pins]] ne {apb_pclk clk}} {
        verdict FAIL "$table names no register for each of clk and apb_pclk"
    }
}

# Constraints as sign-off reads them, behind the clock tree. The port loads
# that they set are timed only once the top's parasitics are read again.
set ::clock_tree_built 1
read_sdc constraints/mlse_top_$mode.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(CHECK_TOP_SPEF)]} {
    read_spef $::env(CHECK_TOP_SPEF)
}

