# mlse_top timing model of one corner

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, as for the tile's views
set corner $::env(FLOW_CORNER)
foreach flavour {LVT SLVT} {
    foreach file [liberty_files $corner $flavour] {
        read_liberty $file
    }
}
read_liberty $::env(TILE_VIEW)
read_db $::env(FLOW_OUT)/7_eco.odb

# Functional constraints, as sign-off reads them
# They give every input a driving cell, the clock ports too, which the model
# would count into every arc. The chip's own driver comes on top where the
# model is used, so set_driving_cell does nothing in this session.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_OUT)/mlse_top.spef

write_timing_model -library_name mlse_top_$corner $::env(FLOW_OUT)/mlse_top_$corner.lib
