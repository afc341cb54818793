# mlse_tile timing view of one corner

source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several corners loaded, every view took the slow
# corner's clock to output, which hid hold at the top.
set corner $::env(FLOW_CORNER)
foreach flavour {LVT SLVT} {
    foreach file [liberty_files $corner $flavour] {
        read_liberty $file
    }
}
read_liberty [lindex [liberty_files $corner RVT] 1]
read_db $::env(FLOW_OUT)/6_final.odb

# No driving cell: the model would count it into every arc.
set ::tile_views 1
read_constraints 1
read_spef $::env(FLOW_OUT)/6_final.spef
write_timing_model -library_name mlse_tile_$corner $::env(FLOW_OUT)/mlse_tile_$corner.lib
