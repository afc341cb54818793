# mlse_tile constraints, read through mlse_tile_func.sdc or mlse_tile_shift.sdc

set constraints_dir [file dirname [info script]]
if {![info exists tile_mode]} {
    set tile_mode func
}

# Core clock
if {$tile_mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 931 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source [file join $constraints_dir ocv.sdc]

# Scan enable
# The flow sets ::scan_en_free and leaves scan_en unset, so that hold repair
# also sees the shift paths into the scan inputs of the flops.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    if {$tile_mode eq "shift"} {
        # Shift mode: every flop takes its scan input.
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # Functional mode: the scan path is closed.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Drivers and loads
# The timing views are written with ::tile_views set, because a driving cell
# would be counted into every arc of the timing model.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::tile_views] || !$::tile_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 6 [all_outputs]

# Port budgets
# The top drives every tile input from a spine register and captures every
# tile output in one, over at most 270 ps of buffered wire at SS. No hold
# credit is taken for that wire. In shift mode every port gets 40% of the
# period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$tile_mode eq "shift"} {
    set input_budget 4000
    set output_budget 4000
} else {
    set input_budget 380
    set output_budget 360
}
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
