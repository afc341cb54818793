# mlse_top constraints, read through mlse_top_func.sdc or mlse_top_shift.sdc

set constraints_dir [file dirname [info script]]
if {![info exists top_mode]} {
    set top_mode func
}

# Clocks
# In shift mode one tester clock at 100 MHz drives both pins, so the two
# clocks share period and waveform, and every path between them is timed.
if {$top_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 931
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_pclk}]

source [file join $constraints_dir ocv.sdc]

# Crossings between clk and apb_pclk, functional mode
# Configuration and status cross as held bundles behind a four-phase
# handshake through two-flop synchronizers. Each bundle must settle within
# one core period, so each direction is bounded by that period without the
# clock trees, and hold does not apply between the unrelated clocks.
if {$top_mode ne "shift"} {
    # Configuration bundle and request, APB to core
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
    # No hold between unrelated clocks, APB to core
    set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
    # Status bundle and acknowledge, core to APB
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
    # No hold between unrelated clocks, core to APB
    set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
}

# Asynchronous resets
# rst_n and apb_presetn assert asynchronously at their synchronizers and
# release through them, so they carry no port delay.
set reset_ports [get_ports {rst_n apb_presetn}]
# Reset pins to their synchronizers, within one core period
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# No hold from an asynchronous pin
set_false_path -hold -from $reset_ports

# Scan enable
# The flow sets ::scan_en_free and leaves scan_en unset, so that hold repair
# also sees the shift paths into the scan inputs of the flops.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    if {$top_mode eq "shift"} {
        # Shift mode: every flop takes its scan input.
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # Functional mode: the scan path is closed.
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays
# Every budget counts from the mean clock arrival at the port registers, and
# every port gets 40% of the period in shift mode.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pins]} {
    # Flat timing names the registers that sign-off picks in the top, where
    # the tiles are timed by their views. Read flat, the mean would take in
    # every tile register and land on one of them.
    set core_outside [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
    set apb_outside [list -clock apb_pclk -reference_pin [get_pins [dict get $::port_reference_pins apb_pclk]]]
} else {
    set core_outside [at_mean_arrival clk]
    set apb_outside [at_mean_arrival apb_pclk]
}

# Samples and LLRs
set sample_ports [get_ports {smp_valid smp_data*}]
set llr_ports [get_ports {llr_valid llr_data*}]
if {$top_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 4000 $sample_ports
    set_output_delay {*}$core_outside -max 4000 $llr_ports
} else {
    set_input_delay {*}$core_outside -max 330 $sample_ports
    set_output_delay {*}$core_outside -max 440 $llr_ports
}
set_input_delay {*}$core_outside -min 0 $sample_ports
set_output_delay {*}$core_outside -min 0 $llr_ports

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
if {$top_mode eq "shift"} {
    set_input_delay {*}$apb_outside -max 4000 $apb_inputs
    set_output_delay {*}$apb_outside -max 4000 $apb_outputs
} else {
    set_input_delay {*}$apb_outside -max 4500 $apb_inputs
    set_output_delay {*}$apb_outside -max 4500 $apb_outputs
}
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan
# Scan ports carry data only while shifting, from a tester at 100 MHz, and
# are held otherwise, so they keep the shift budgets in every mode.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_output_delay {*}$core_outside -max 4000 $scan_outputs
if {$top_mode ne "shift"} {
    # Scan data in functional mode, bounded by the shift period
    set_max_delay 10000 -from [get_ports scan_in*]
    # Scan data in functional mode, bounded by the shift period
    set_max_delay 10000 -to $scan_outputs
    # scan_en is held in this mode, where sign-off keeps it at 0. Where the
    # flow leaves it free for hold repair, it is bounded like the scan data.
    if {[info exists ::scan_en_free] && $::scan_en_free} {
        set_max_delay 10000 -from [get_ports scan_en]
    }
}
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -min 0 $scan_outputs
