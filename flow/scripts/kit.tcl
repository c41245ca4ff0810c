# ASAP7 views and settings shared by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

# Every session is pinned to 8 threads; the machine is shared.
set_thread_count 8

# One corner a session: SS unless CORNER names TT or FF. The repair stages
# after the tree load SS and FF together (KELVIN_CORNERS).
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(KELVIN_CORNERS)] ? $::env(KELVIN_CORNERS) : [list $corner]}]

proc read_kit_lefs {} {
    global platform memories
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $memories {
        read_lef $platform/lef/$memory.lef
    }
}

proc read_kit_liberty {} {
    global platform memories corners
    source $platform/liberty_suppressions.tcl
    set dir $platform/lib/NLDM
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach name $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
        foreach vt {LVT SLVT RVT} {
            foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
                read_liberty {*}$option $dir/asap7sc7p5t_[string map [list % ${vt}_${name}_nldm] $group]
            }
        }
        # The memories have a typical view only, which serves every corner.
        foreach memory $memories {
            read_liberty {*}$option $dir/$memory.lib
        }
    }
}

# The top reads the slice's view of each corner.
proc read_slice_views {} {
    global corners
    foreach name $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
        read_liberty {*}$option build/slice/views/kelvin_slice_$name.lib
    }
}

proc kit_dont_use {} {
    # As in synthesis: no x1p/xp sizes, no DFFHQx4 (it has no scan twin),
    # scan flops and clock gates only where placed on purpose, and RVT for
    # nothing but the clock-gate wrapper.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}
}

# Hold repair of the stages after the tree. The HB delay cells are barred
# with the other xp sizes, but serve hold repair with half the cells of plain
# buffers. Functional paths go first, with scan shift held off and the
# functional margin: the memories need about 50 ps of hold at every corner,
# and a block's hold reads a few ps worse in the assembled design. Shift
# paths follow with a small margin, since most of them run from a register's
# output straight into the next register's scan input, and the functional
# margin there would double the hold buffers.
proc repair_hold {func_margin shift_margin buffer_percent} {
    unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -hold -hold_margin $func_margin -max_buffer_percent $buffer_percent
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $shift_margin -max_buffer_percent $buffer_percent
    kit_dont_use
}

proc kit_rc {} {
    global platform
    source $platform/setRC.tcl
    # Clock wires run on M5, whose 19 ohm/um the stock 51 overstates.
    set_wire_rc -clock -layer M5
}

# A stage's database with the timing views and constraints of its level
# (KELVIN_LEVEL slice or top); the top reads the slice's placed view.
# After the tree (KELVIN_TREE), clocks are propagated and the port budgets
# take their reference pins from it.
proc open_level {odb} {
    set level $::env(KELVIN_LEVEL)
    read_db $odb
    read_kit_liberty
    if {$level eq "top"} {
        read_slice_views
    }
    if {[info exists ::env(KELVIN_TREE)]} {
        set ::clock_tree_built 1
    }
    read_level_sdc
    kit_rc
    kit_dont_use

    # Global-route parasitics put the scan-enable leaves at 264 ps, which
    # came out over 600 ps once extracted (138 loads over 45 um of M2 and
    # M3). A fanout limit in the flow alone keeps such nets short.
    set_max_fanout 24 [current_design]

    # The slice routes signals up to M6; the top adds M7.
    if {$level eq "top"} {
        set_routing_layers -signal M2-M7 -clock M4-M7
    } else {
        source flow/slice/settings.tcl
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    }
}

proc read_level_sdc {} {
    set design [expr {$::env(KELVIN_LEVEL) eq "top" ? "kelvin_sce" : "kelvin_slice"}]
    read_sdc constraints/$design.func.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    # The flow leaves scan_en and test_mode free, so that their nets get a
    # buffer tree and shift paths are repaired with the rest; sign-off holds
    # them in each mode.
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc report_stage {name} {
    set dir build/$::env(KELVIN_LEVEL)/reports
    file mkdir $dir
    report_design_area
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $dir/$name.setup.rpt
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $dir/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.electrical.rpt
    set summary [open $dir/$name.summary w]
    puts $summary "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts $summary "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
    puts $summary "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
    puts $summary "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
    close $summary
}

# True when a track at coordinate c (um) falls within clearance of a strap
# pair: the first strap's centre lies offset from the core edge at edge, and
# a pair spans two widths and the spacing between them. The slice keeps its
# M3 pins off the M5 pairs with it, the top its M6 side pins off the M6 pairs.
proc in_strap_pair {c edge offset pitch width spacing clearance} {
    set lo [expr {$edge + $offset - $width / 2.0 - $clearance}]
    set span [expr {2 * $width + $spacing + 2 * $clearance}]
    set phase [expr {fmod($c - $lo, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    return [expr {$phase < $span}]
}

# Options of detailed_route for a level. With the slice pins at wire width
# (slice_floorplan.tcl), the top's markers fell from 16,860 to 95 in three
# passes (run 012); the top now goes on for at most 16 passes, so that a
# router that stops converging ends with its markers listed instead of
# running the default 64.
proc route_pass_options {level} {
    return [expr {$level eq "top" ? [list -droute_end_iter 16] : {}}]
}
