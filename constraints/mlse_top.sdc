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
if {$top_mode eq "shift"} {
    # The chip's test clocking may bring the two pins up to 2 ns apart, either
    # way, and every path between them must tolerate that.
    foreach {from to} {clk apb_pclk apb_pclk clk} {
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 2028
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 2008
    }
}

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
} else {
    # While scan_en is 1 a scan flop takes SI alone, and the synchronizers'
    # outputs reach only D pins of scan flops and functional outputs, so
    # nothing sampled on a D pin between the clocks reaches a chain or a
    # scan output (scripts/scan_links.tcl). Beside its checks on D that depend
    # on SE, the kit's scan flop has one without a condition, which the
    # timer keeps in this mode.
    foreach {launch capture} {apb_pclk clk clk apb_pclk} {
        set data_pins [get_pins -of_objects [all_registers -clock $capture -edge_triggered] -filter "lib_pin_name == D"]
        # No hold on functional data between the clocks while shifting
        set_false_path -hold -from [get_clocks $launch] -to $data_pins
    }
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
# are held otherwise, so they keep the shift budgets in every mode. Chains 6
# and 7 end on flops of apb_pclk, so their outputs count from apb_pclk.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set pclk_scan_outputs [get_ports {scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$apb_outside -max 4000 $pclk_scan_outputs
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
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$apb_outside -min 0 $pclk_scan_outputs
