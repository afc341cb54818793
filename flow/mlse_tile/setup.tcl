# mlse_tile settings

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/scan.tcl
set_thread_count $::env(FLOW_THREADS)

# Floorplan
set target_utilization 0.58
set core_margin 1.08
set site_width 0.054
set row_height 0.27

# Routing
set signal_layers M2-M5
set clock_layers M3-M5

# Scan
set scan_chains 4
