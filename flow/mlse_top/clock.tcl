# mlse_top clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]
open_top_stage 3_place

# Tree
# The tiles' clock pins carry their own tree's insertion delay in their
# Liberty (about 225 ps), which the builder balances the top's registers
# against. The skew bound keeps the port registers near the mean arrival, to
# which the port budgets count.
# The tree's buffers are repeaters too. The channels' region is opened while
# the builder places them, since it legalizes them itself, and closed again
# once they have joined it.
estimate_parasitics -placement
set channel_region [[ord::get_db_block] findRegion channels]
$channel_region setRegionType INCLUSIVE
clock_tree_synthesis -max_skew 30 -max_slew 80 -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
join_regions
$channel_region setRegionType EXCLUSIVE
read_constraints 1
apply_slew_limit
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair
# No second repair_design: the tree leaves the data nets alone, and a second
# pass strung buffers of under 1 fF load along the wires that the first had
# already buffered, when they were legalized into the same channel rows.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6
join_regions
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_tile_pins 4_cts
report_clock_skew -digits 1 > $::env(FLOW_OUT)/reports/4_cts.skew.rpt
report_clock_latency -digits 1 > $::env(FLOW_OUT)/reports/4_cts.latency.rpt
