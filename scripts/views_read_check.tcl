# Hand-off netlists and SDC files, as OpenSTA reads them

source [file join [file dirname [info script]] kit_liberty.tcl]
set netlist $::env(VIEWS_NETLIST)

# With an SDC named, the top's netlist and the tile's view are read for it.
# Without one, the netlist must hold both module sets.
set sdc [expr {[info exists ::env(VIEWS_SDC)] ? $::env(VIEWS_SDC) : ""}]
set placements 16
set scratch ""

proc verdict {result text} {
    puts "CHECK $result [file tail [expr {$::sdc ne "" ? $::sdc : $::netlist}]] $text"
    if {$::scratch ne ""} {
        cd /
        file delete -force $::scratch
    }
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

# An SDC for the hand-off holds SDC commands and object queries only, so
# that any timer reads it. Each command is tried in an interpreter that
# knows nothing else, without variables.
set sdc_commands {create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
    set_clock_transition set_propagated_clock set_case_analysis set_disable_timing set_false_path
    set_max_delay set_min_delay set_multicycle_path set_input_delay set_output_delay set_driving_cell
    set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout set_timing_derate}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
    all_clocks all_registers}
if {$sdc ne ""} {
    if {![file exists $sdc]} {
        verdict FAIL "missing $sdc"
    }
    set plain [interp create -safe]
    foreach name [$plain eval {info commands}] {
        $plain hide $name
    }
    foreach name [concat $sdc_commands $query_commands] {
        interp alias $plain $name {} list $name
    }
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set sourced [lsearch -all -regexp [split $text \n] {^\s*source\M}]
    if {[llength $sourced]} {
        verdict FAIL "[llength $sourced] source lines, the first at line [expr {[lindex $sourced 0] + 1}]:\
            [string trim [lindex [split $text \n] [lindex $sourced 0]]]"
    }
    set command ""
    set number 0
    foreach line [split $text \n] {
        incr number
        append command $line \n
        if {![info complete $command]} continue
        if {[catch {interp invokehidden $plain eval $command} error]} {
            verdict FAIL "line $number is no plain SDC: $error"
        }
        set command ""
    }
    if {[string trim $command] ne ""} {
        verdict FAIL "an incomplete command at the end"
    }
    interp delete $plain

    # Only the views that the SDC is read with, in an empty folder
    foreach file [list $netlist $::env(VIEWS_TILE_LIB)] {
        if {![file exists $file]} {
            verdict FAIL "missing $file"
        }
    }
    set scratch [exec mktemp -d]
    foreach name {netlist sdc} {
        file copy [set $name] $scratch
        set $name [file tail [set $name]]
    }
    file copy $::env(VIEWS_TILE_LIB) $scratch
    set tile_lib [file tail $::env(VIEWS_TILE_LIB)]
    cd $scratch
}

# Kit views, slow corner
read_kit_liberty SS
set inputs [expr {$sdc ne "" ? [list $netlist $sdc $tile_lib] : [list $netlist]}]
foreach file $inputs {
    if {![file exists $file]} {
        verdict FAIL "missing $file"
    }
}
if {$sdc ne ""} {
    read_liberty $tile_lib
}
read_verilog $netlist
if {[catch {link_design mlse_top} error]} {
    verdict FAIL "mlse_top does not link: $error"
}

# SDC. The redirection returns an error of the SDC as its result.
if {$sdc ne ""} {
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
