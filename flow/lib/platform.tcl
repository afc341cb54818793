# Kit views and stage files of every level

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc liberty_files {corner flavour} {
    global lib_dir
    set files {}
    foreach {group date} {SEQ 220123 INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120} {
        set name $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib
        if {![file exists $name]} {
            set name $name.gz
        }
        lappend files $name
    }
    return $files
}

# Hardened blocks' views, as pairs of kind (lef, ss or ff) and file. A level
# sets the list before it calls load_platform.
if {![info exists ::block_views]} {
    set ::block_views {}
}

# SS times setup and FF hold. Of RVT only the buffer library is read, for the
# port driver that the constraints name.
proc load_platform {} {
    global platform_dir
    define_corners ss ff
    foreach {corner name} {ss SS ff FF} {
        foreach file [concat [liberty_files $name LVT] [liberty_files $name SLVT]] {
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner [lindex [liberty_files $name RVT] 1]
    }
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }

    foreach {kind file} $::block_views {
        if {![file exists $file]} {
            error "block view $file is missing"
        }
        if {$kind eq "lef"} {
            read_lef $file
        } elseif {$kind in {ss ff}} {
            read_liberty -corner $kind $file
        } else {
            error "block view $file: kind $kind is neither lef nor a corner"
        }
    }
}

proc cells_kept_out {} {
    set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* DHL* DLL* SDFL* DFFASRHQN*}
}

proc wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform's clock wire value (51 ohm/um) is an M1-M3 mix. The tree
    # is routed on M5 (19 ohm/um), so the tree is built against that layer.
    set_wire_rc -clock -layer M5
}

proc save_stage {name} {
    write_db $::env(FLOW_OUT)/$name.odb
    write_def $::env(FLOW_OUT)/$name.def
}

proc open_stage {name {tree_built 0}} {
    load_platform
    read_db $::env(FLOW_OUT)/$name.odb
    cells_kept_out
    read_constraints $tree_built
    wire_values
}

# Once the tree stands, ::clock_tree_built gives the port delays their
# reference register.
proc read_constraints {{tree_built 0}} {
    set ::scan_en_free 1
    set ::clock_tree_built $tree_built
    read_sdc $::env(FLOW_SDC)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

proc report_stage {name} {
    set out $::env(FLOW_OUT)/reports
    file mkdir $out

    # Cell count and SLVT share
    # Fill is left out, and taps count toward the area only. Utilization is
    # taken over the rows, because the top's core is an L with tiles in it.
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set master_name [$master getName]
        if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {[string match TAPCELL* $master_name]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master_name]} {
            incr slvt
        }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    }

    set report [open $out/$name.figures w]
    foreach {key value} [list \
            setup_wns_ps [sta::worst_slack -max] hold_wns_ps [sta::worst_slack -min] \
            setup_tns_ps [sta::total_negative_slack -max] hold_tns_ps [sta::total_negative_slack -min] \
            cells $cells slvt_share [format %.4f [expr {double($slvt) / $cells}]] \
            utilization [format %.4f [expr {$area / $row_area}]]] {
        puts $report "$key $value"
        puts "figure $name $key $value"
    }
    close $report

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 > $out/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$name.drv.rpt
}
