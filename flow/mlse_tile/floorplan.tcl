# mlse_tile floorplan, pins, taps, grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
load_platform
read_verilog $::env(FLOW_NETLIST)
link_design mlse_tile
cells_kept_out
read_constraints
wire_values

# Core size
# The square is sized for the cells as they will stand after the scan swap,
# since every flop grows into its SDFH twin.
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set side [expr {sqrt($cell_area / $target_utilization)}]
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(ceil($rows * $row_height / $site_width))}]
puts "floorplan: cell area [format %.1f $cell_area] um2, core [format %.2f [expr {$sites * $site_width}]] x [format %.2f [expr {$rows * $row_height}]] um"
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pins
# Every signal pin is on the east edge, on M4. Each tile in the top has a
# channel or the spine to its east or west, so one abstract serves all 16
# placements, mirrored where the pin order must flip.
set die [[ord::get_db_block] getDieArea]
set height [expr {double([$die dy]) / $units}]
set width [expr {double([$die dx]) / $units}]
proc edge_span {low high} {
    global height
    format "right:%.2f-%.2f" [expr {$low * $height}] [expr {$high * $height}]
}
set_io_pin_constraint -region [edge_span 0.06 0.40] -pin_names [get_ports llr_*] -group -order
set_io_pin_constraint -region [edge_span 0.40 0.45] -pin_names [get_ports adp_*] -group -order
set_io_pin_constraint -region [edge_span 0.45 0.49] -pin_names [get_ports scan_out*] -group -order
set_io_pin_constraint -region [edge_span 0.51 0.55] -pin_names [concat [get_ports rst] [get_ports scan_en] [get_ports scan_in*]] -group -order
set_io_pin_constraint -region [edge_span 0.55 0.94] -pin_names [concat [get_ports smp_*] [get_ports lvl_*] [get_ports cfg_*]] -group -order
place_pin -pin_name clk -layer M4 -location [list $width [expr {$height / 2}]] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

# Taps
# A tap every 50 um in each row, staggered by half that from row to row,
# keeps every cell within 25 um of one.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source [file join [file dirname [info script]] pdn.tcl]

puts "floorplan: [swap_scan_flops] flops swapped to scan flops"

save_stage 2_floorplan
report_stage 2_floorplan
