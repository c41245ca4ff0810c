# kelvin_slice views for the top, from the routed slice: abstract LEF and the
# Liberty view of one corner
# Each corner gets a session of its own, since with several loaded every view
# takes the slow clock-to-output. The SDC is read with KELVIN_VIEW_SDC set, so
# no driving cell is counted into the arcs.

source flow/scripts/kit.tcl
read_db build/slice/final.odb
read_kit_liberty
set ::clock_tree_built 1
read_sdc constraints/kelvin_slice.func.sdc
set_propagated_clock [all_clocks]
# Scan paths stay in the view, so that the top can time its chains into and
# out of the slices in shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/slice/views/kelvin_slice_$corner.spef
read_spef build/slice/views/kelvin_slice_$corner.spef

report_worst_slack -max
report_worst_slack -min
report_clock_latency -clocks clk > build/slice/views/latency_$corner.rpt
write_timing_model -library_name kelvin_slice_$corner build/slice/views/kelvin_slice_$corner.lib
if {$corner eq "SS"} {
    set lef build/slice/views/kelvin_slice.lef
    # Every routing layer of the slice stays closed over its whole outline, so
    # the top reaches each edge pin only from outside, along the pin's own
    # track. With M4 open over the spine-edge strip, the top ran wires along
    # the strip and dropped from it onto a neighbouring pin's track, and four M3
    # shorts survived every routing pass.
    write_abstract_lef -bloat_occupied_layers $lef
}
