# mlse_top's final layout in OpenROAD, the tiles by their Liberty views, one
# corner or several

source [file join [file dirname [info script]] .. flow lib platform.tcl]
set corners $::env(HANDOFF_CORNERS)
set_thread_count $::env(HANDOFF_THREADS)

proc verdict {result text} {
    puts "CHECK $result $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

set tile_libs [lmap corner $corners {file join $::env(HANDOFF_TILE_LIBS) mlse_tile_$corner.lib}]
foreach file [list $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF) $::env(HANDOFF_TILE_LEF) {*}$tile_libs] {
    if {![file exists $file]} {
        verdict FAIL "missing $file"
    }
}

# Libraries
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(HANDOFF_TILE_LEF)
define_corners {*}$corners
foreach corner $corners tile_lib $tile_libs {
    foreach flavour {LVT SLVT RVT} {
        foreach file [liberty_files $corner $flavour] {
            read_liberty -corner $corner $file
        }
    }
    read_liberty -corner $corner $tile_lib
}

# Layout and parasitics. ASAP7 has one extraction rule set, so one SPEF
# serves every corner.
read_def $::env(HANDOFF_DEF)
proc read_parasitics {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(HANDOFF_SPEF)
    }
}
read_parasitics
