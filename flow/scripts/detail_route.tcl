# Detailed route

source flow/scripts/kit.tcl
read_db $::env(KELVIN_IN)

set level $::env(KELVIN_LEVEL)
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer
# At the top, 3,048 Rect Only markers on M3, where the 18 nm wires meet the
# slices' 24 nm M3 pins, stayed through 25 iterations, so the top stops after
# three and goes on to extraction with its markers listed.
set iterations [expr {$level eq "top" ? [list -droute_end_iter 3] : {}}]
detailed_route -output_drc build/$level/reports/route_drc.rpt -save_guide_updates -verbose 1 {*}$iterations
check_antennas

write_db $::env(KELVIN_OUT)
