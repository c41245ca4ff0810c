# kelvin_slice views for the top: abstract LEF and the Liberty view of one corner
# Each corner gets a session of its own, since with several loaded every view
# takes the slow clock-to-output. The SDC is read with KELVIN_VIEW_SDC set, so
# no driving cell is counted into the arcs.

source flow/scripts/kit.tcl
read_db build/slice/6_detail_place.odb
read_kit_liberty
read_sdc constraints/kelvin_slice.func.sdc
kit_rc
estimate_parasitics -placement

write_timing_model -library_name kelvin_slice_$corner build/slice/views/kelvin_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers build/slice/views/kelvin_slice.lef
}
