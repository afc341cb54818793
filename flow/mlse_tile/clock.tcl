# mlse_tile clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_place

# Tree
# The skew bound keeps the port registers near the mean arrival, to which the
# port budgets count; unbounded, the builder spends skew on timing.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 20 -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
read_constraints 1
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair
repair_timing -setup -setup_margin 5
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_clock_skew -digits 1 > $::env(FLOW_OUT)/reports/4_cts.skew.rpt
