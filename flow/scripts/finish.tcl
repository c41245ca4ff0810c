# Fill, supplies and the final database, DEF and netlist

source flow/scripts/kit.tcl
open_level $::env(KELVIN_IN)

set level $::env(KELVIN_LEVEL)
# Fillers of every flavour, since each gap takes the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

set out [file rootname $::env(KELVIN_OUT)]
write_db $out.odb
write_def $out.def
write_verilog $out.v

# extracted timing at this corner, as a check on the routed result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/$level/reports/final_$corner.spef
read_spef build/$level/reports/final_$corner.spef
report_stage final_$corner
