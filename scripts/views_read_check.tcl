# Hand-off netlists and SDC files, as OpenSTA reads them

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set netlist $::env(VIEWS_NETLIST)

# With an SDC named, the top's netlist and the tile's view are read for it.
# Without one, the netlist must hold both module sets.
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : ""}]
set placements 16

proc verdict {result text} {
    puts "CHECK $result [file tail [expr {$::sdc ne "" ? $::sdc : $::netlist}]] $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

# Kit views, slow corner
foreach flavour {LVT SLVT RVT} {
    foreach {group date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib*]
        if {[llength $files] != 1} {
            verdict FAIL "no single Liberty file for $group $flavour SS"
        }
        read_liberty [lindex $files 0]
    }
}
set inputs [expr {$sdc ne "" ? [list $netlist $sdc $::env(VIEWS_TILE_LIB)] : [list $netlist]}]
foreach file $inputs {
    if {![file exists $file]} {
        verdict FAIL "missing $file"
    }
}
if {$sdc ne ""} {
    read_liberty $::env(VIEWS_TILE_LIB)
}
read_verilog $netlist
if {[catch {link_design mlse_top} error]} {
    verdict FAIL "mlse_top does not link: $error"
}

# SDC, read as sign-off reads it, behind the clock tree. The redirection
# returns an error of the SDC as its result.
if {$sdc ne ""} {
    set ::clock_tree_built 1
    set messages ""
    if {[catch {with_output_to_variable messages {read_sdc $::sdc}} error] || $error ne ""} {
        verdict FAIL "stops with: $error"
    }
    set warnings [regexp -all -line {^(Warning|Error)} $messages]
    if {$warnings > 0} {
        verdict FAIL "$warnings warnings, the first: [lindex [split [string trim $messages] \n] 0]"
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {$clocks ne {apb_pclk clk}} {
        verdict FAIL "clocks $clocks, not apb_pclk and clk"
    }
    verdict PASS "reads with no warning: clocks $clocks, worst setup slack\
        [format %.1f [sta::worst_slack -max]] ps without parasitics"
}

# Tiles by their netlist, not as black boxes
set tiles [get_cells -filter "ref_name == mlse_tile" *]
if {[llength $tiles] != $placements} {
    verdict FAIL "[llength $tiles] instances of mlse_tile, not $placements"
}
set tile_sizes {}
foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
        verdict FAIL "[get_full_name $tile] is a black box"
    }
    lappend tile_sizes [llength [get_cells [get_full_name $tile]/*]]
}
if {[llength [lsort -unique $tile_sizes]] != 1} {
    verdict FAIL "the tiles differ in size: $tile_sizes"
}

# Leaf cells: timed ones, and the fill, decap and tap cells, which have no
# Liberty and link as empty boxes
set timed 0
set physical 0
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    if {[get_property $cell liberty_cell] ni {"" NULL}} {
        incr timed
    } elseif {[regexp {^(DECAP|FILLER|TAPCELL)} [get_property $cell ref_name]]} {
        incr physical
    } else {
        lappend unknown [get_property $cell ref_name]
    }
}
if {[llength $unknown] > 0} {
    verdict FAIL "[llength $unknown] cells of no library or module: [lrange [lsort -unique $unknown] 0 9]"
}
set tile_cells [expr {[lindex $tile_sizes 0] * $placements}]
verdict PASS [format "mlse_top links: %d leaf instances (%d timed, %d fill, decap and tap), %d of them in %d tiles\
    of %d each, %d in the top" [expr {$timed + $physical}] $timed $physical $tile_cells $placements \
    [lindex $tile_sizes 0] [expr {$timed + $physical - $tile_cells}]]
