# mlse_tile ECO: incremental repair of the routed tile

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir .. tools layout_hooks.tcl]
open_stage 6_final 1

# Parasitics
# Sign-off's own SPEF is read where its folder is given, so that the repair
# sees the misses that sign-off reported.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    read_spef -corner ss $::env(ECO_SPEF_DIR)/SS.spef
    read_spef -corner ff $::env(ECO_SPEF_DIR)/FF.spef
} else {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Misses against sign-off's limits, and hold against the tile's own target
proc misses {stage} {
    set found [dict create \
        setup [sta::endpoint_violation_count max] \
        hold [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                           -slack_max [expr {$::hold_target - 0.001}]]] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
    puts [format "eco: %s setup WNS %.1f ps, hold WNS %.1f ps, misses %s" $stage \
              [sta::worst_slack -max] [sta::worst_slack -min] $found]
    return $found
}
set before [misses 6_final]

# Cells and nets as routed
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set block [ord::get_db_block]
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set routed_nets [$net getName] [net_pins $net]
}

if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
    puts "eco: nothing to repair, the routed tile is written again as it is"
} else {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells

    # Only new and resized cells move.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed_cells $name] && [lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Wires of every net whose pins changed or moved are routed again.
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $routed_cells $name] || [dict get $routed_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            dict set changed $name 1
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [net_pins $net]
        set touched [expr {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins}]
        if {!$touched} {
            foreach pin $pins {
                if {[dict exists $changed [lindex $pin 0]]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted $touched
    }
    puts "eco: [dict size $changed] cells new, resized or moved, $rerouted nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_OUT)/reports/eco_drc.rpt -droute_end_iter 64
    wiring_faults

    filler_placement $fill_cells
    global_connect
    check_placement
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

save_stage 7_eco
write_verilog $::env(FLOW_OUT)/7_eco.v
misses 7_eco
report_stage 7_eco
