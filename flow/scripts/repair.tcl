# Electrical and setup repair on placement parasitics

source flow/scripts/kit.tcl
open_level $::env(KELVIN_IN)
estimate_parasitics -placement

# Each port gets its own buffer, as sign-off asks, and repair_design then
# sees the nets behind the ports, scan_en's 6,000 loads among them.
buffer_ports
repair_design
repair_timing -setup -repair_tns 100

report_stage repair
write_db $::env(KELVIN_OUT)
