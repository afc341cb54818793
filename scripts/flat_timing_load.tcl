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

# Constraints as sign-off reads them, behind the clock tree. The port loads
# that they set are timed only once the top's parasitics are read again.
set ::clock_tree_built 1
read_sdc constraints/mlse_top_$mode.sdc
set_propagated_clock [all_clocks]
if {[file exists $::env(CHECK_TOP_SPEF)]} {
    read_spef $::env(CHECK_TOP_SPEF)
}

