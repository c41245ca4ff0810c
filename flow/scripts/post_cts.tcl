# Timing repair after the tree, at SS and FF together
# The SDC is read again with the tree in place, so that the port budgets
# count from the registers' mean arrival.

source flow/scripts/kit.tcl
open_level $::env(KELVIN_IN)
estimate_parasitics -placement
read_level_sdc
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# The HB delay cells are barred with the other xp sizes, but serve hold
# repair with half the cells of plain buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# Functional hold first, with scan shift held off. The memories need about
# 50 ps of hold at every corner, and a block's hold reads a few ps worse in
# the assembled design, so functional paths get a margin of 10 ps.
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_buffer_percent 60

# Shift paths then, most of them a register's output straight into the next
# register's scan input. They need no more than a small margin, and giving
# them the functional one would double the hold buffers.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 4 -max_buffer_percent 60

detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_stage post_cts
write_db $::env(KELVIN_OUT)
