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

repair_hold 10 4 60

detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_stage post_cts
write_db $::env(KELVIN_OUT)
