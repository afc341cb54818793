# mlse_top settings

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/scan.tcl
set_thread_count $::env(FLOW_THREADS)

# Floorplan
set channel 10.0
set pin_margin 5.4
set tile_halo 0.54
set site_width 0.054
set row_height 0.27

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 16

# The tile's abstract and its Liberty at each corner, as the tile's flow
# writes them.
proc load_tile_views {} {
    read_lef $::env(TILE_LEF)
    foreach {corner file} $::env(TILE_LIBS) {
        read_liberty -corner $corner $file
    }
}

proc open_top_stage {name {tree_built 0}} {
    load_platform
    load_tile_views
    read_db $::env(FLOW_OUT)/$name.odb
    cells_kept_out
    read_constraints $tree_built
    wire_values
}
