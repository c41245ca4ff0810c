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
    write_abstract_lef -bloat_occupied_layers $lef

    # M4 opened over the pin strip, but for the grid's shapes there
    source flow/scripts/slice_strip.tcl
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [pin_strip_box] sx1 sy1 sx2 sy2
    set shapes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    lassign [$box getViaXY] ox oy
                    foreach part [$via getBoxes] {
                        if {[$part getTechLayer] eq "NULL" || [[$part getTechLayer] getName] ne "M4"} continue
                        lappend shapes [list [expr {$ox + [$part xMin]}] [expr {$oy + [$part yMin]}] \
                            [expr {$ox + [$part xMax]}] [expr {$oy + [$part yMax]}]]
                    }
                } elseif {[[$box getTechLayer] getName] eq "M4"} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set rects [list [list [$core xMin] $sy2 [$core xMax] [$die yMax]] \
        [list [$core xMin] [$die yMin] $sx1 $sy2] [list $sx2 [$die yMin] [$core xMax] $sy2]]
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x2 > $sx1 && $x1 < $sx2 && $y1 < $sy2 && $y2 > $sy1} { lappend rects $shape }
    }
    set text ""
    foreach rect $rects {
        append text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
    }
    set file [open $lef]
    set abstract [read $file]
    close $file
    set obs [string first "\n  OBS\n" $abstract]
    set layer [string first "    LAYER M4 ;\n" $abstract $obs]
    if {$obs < 0 || $layer < 0} { error "no M4 obstruction in $lef" }
    set first [expr {$layer + [string length "    LAYER M4 ;\n"]}]
    set last [string first "\n" $abstract $first]
    if {![string match "     RECT *" [string range $abstract $first $last]]} { error "unexpected M4 obstruction in $lef" }
    set abstract [string replace $abstract $first $last $text]
    set file [open $lef w]
    puts -nonewline $file $abstract
    close $file
    puts "views: M4 open over the pin strip, [expr {[llength $rects] - 3}] grid shapes kept there"
}
