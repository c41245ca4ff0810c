# Global route, judged on its overflow and on global-route parasitics

source flow/scripts/kit.tcl
open_level $::env(KELVIN_IN)

set level $::env(KELVIN_LEVEL)
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file build/$level/reports/congestion.rpt -verbose

# ASAP7's technology LEF has no antenna rules, so there is nothing for
# repair_antennas to mend; the check is run to show that.
check_antennas

estimate_parasitics -global_routing
report_stage global_route
write_db $::env(KELVIN_OUT)
