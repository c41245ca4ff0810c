# Shortest clock-to-output delays of the routed slice at FF, for the early view
#
# write_timing_model gives each clock-to-output arc one table, built from the
# longest path, and the top's hold checks read that table as well. At FF it
# reads 5 to 14 ps above the flat early path at the spine outputs, so the
# top's hold repair and sign-off saw hold there that flat timing did not.
# This session measures the shortest path into each output at every load of
# the view's tables; flow/scripts/early_view.py writes them into a copy of
# the FF view, the early view, which the top's ECO stages and sign-off read
# for the fast corner.
#
# The view's clock arrives with no driving cell and no slew, as in
# slice_views.tcl. Derates are left to the top, which applies 0.95 to every
# arc, except that the memories keep the rest of their 10% (0.90 / 0.95),
# as in the slice's and the top's port constraints.

source flow/scripts/kit.tcl
read_db build/slice/final.odb
read_kit_liberty
set ::clock_tree_built 1
read_sdc constraints/kelvin_slice.func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

set view build/slice/views/kelvin_slice_$corner.lib
set spef build/slice/views/kelvin_slice_$corner.spef
set table build/slice/views/early_$corner.tsv
foreach file [list $view $spef] {
    if {![file exists $file]} { error "slice_early_view: missing $file" }
}

unset_timing_derate
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
if {![llength $memories]} { error "slice_early_view: no memory cells" }
set_timing_derate -early [expr {0.90 / 0.95}] -cell_delay $memories

# every load that the view's tables index
set handle [open $view]
set text [read $handle]
close $handle
set loads {}
foreach {match values} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
    foreach value [split $values ,] { lappend loads [string trim $value] }
}
set loads [lsort -real -unique $loads]
if {![llength $loads]} { error "slice_early_view: no table index in $view" }
puts "slice_early_view: [llength $loads] loads, $loads fF"

# Paths that a register or memory launches; an output's arc in the view is a
# clock-to-output arc.
set launch [all_registers -clock_pins]
set outputs [all_outputs]
set out [open $table.new w]
puts $out "# output\ttransition\tload_fF\tarrival_ps (written by flow/scripts/slice_early_view.tcl)"
foreach load $loads {
    set_load $load $outputs
    # A load set after the parasitics is timed wrongly until they are read again.
    read_spef $spef
    foreach rf {rise fall} {
        set count 0
        foreach path [find_timing_paths -from $launch -${rf}_to $outputs -path_delay min \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set last [lindex [get_property $path points] end]
            puts $out "[get_full_name [get_property $path endpoint]]\t$rf\t$load\t[get_property $last arrival]"
            incr count
        }
        puts "slice_early_view: load $load fF, $rf, $count outputs"
    }
}
close $out
file rename -force $table.new $table
