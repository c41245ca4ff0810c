# Extraction of a routed database into SPEF, in a session of its own
#
# extract_parasitics rewrites the wires of the database that it reads (a DEF
# written after it lost 44% of its size), so a stage that goes on to route
# extracts in a child session and keeps its own wires as they are.

source flow/scripts/kit.tcl
read_db $::env(KELVIN_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(KELVIN_SPEF)
