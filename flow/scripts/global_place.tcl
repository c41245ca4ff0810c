# Global placement

source flow/scripts/kit.tcl
open_level $::env(KELVIN_IN)

global_placement -timing_driven -routability_driven -density $::env(KELVIN_DENSITY)

estimate_parasitics -placement
report_stage global_place
write_db $::env(KELVIN_OUT)
