# Detailed route

source flow/scripts/kit.tcl
read_db $::env(KELVIN_IN)

set level $::env(KELVIN_LEVEL)
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer
detailed_route -output_drc build/$level/reports/route_drc.rpt -save_guide_updates -verbose 1 {*}[route_pass_options $level]
check_antennas

write_db $::env(KELVIN_OUT)
