# Detailed placement and the placed timing report

source flow/scripts/kit.tcl
open_level $::env(KELVIN_IN)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
write_db $::env(KELVIN_OUT)
write_def [file rootname $::env(KELVIN_OUT)].def
