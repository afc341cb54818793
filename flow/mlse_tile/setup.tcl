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

# Repair
# Flat timing of the top reads hold inside a tile 4 to 6 ps worse than the
# tile alone, so the tile keeps 10 ps of hold in hand at FF. Repair aims 2 ps
# further, because detailed routing takes about 1 ps back and sign-off's
# extraction reads hold 0.3 ps under the flow's.
set hold_target 10
set hold_margin 12

# Hold cells
# Four of five hold buffers sit on scan links, whose setup has the whole shift
# period. The kit's delay cells, which the platform keeps out, give that hold
# in less area than buffers, so hold repair alone may use them.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill
# Each threshold gets its own fill, which keeps its implant layers joined.
set fill_cells {DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}

# Scan
set scan_chains 4

# Worst paths into each recursion's state, from anywhere and from the state
proc report_recursion {stage} {
    set report [open $::env(FLOW_OUT)/reports/$stage.recursion.rpt w]
    close $report
    foreach unit {u_forward u_acquisition u_backward} {
        set state [get_cells $unit.state*]
        set ends [lsearch -all -inline -glob [lmap pin [get_pins -of_objects $state] {get_full_name $pin}] */D]
        report_checks -to $ends -path_delay max -format end >> $::env(FLOW_OUT)/reports/$stage.recursion.rpt
        report_checks -from $state -to $ends -path_delay max -fields {slew cap fanout} -digits 1 \
            >> $::env(FLOW_OUT)/reports/$stage.recursion.rpt
    }
}
