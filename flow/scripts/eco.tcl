# Hold and slew ECO on the routed database, at SS and FF on extracted parasitics
#
# Repair on global-route parasitics leaves paths that extraction shows short
# of hold: the first rebuilt slice missed hold at FF by 10.1 ps on five
# write-data pins of a memory, which global route had left 10 ps clear. This
# stage extracts the routed design, repairs slew and hold at both corners,
# places only the new and resized cells, and routes the design again along
# its guides. With nothing to mend, it passes the database on.

source flow/scripts/kit.tcl
open_level $::env(KELVIN_IN)

set level $::env(KELVIN_LEVEL)
set report_dir build/$level/reports
set block [ord::get_db_block]
# The slice keeps 6 ps of functional hold, since a block's hold reads a few
# ps worse in the assembled design than alone; the top is the assembled
# design and mends misses only.
set func_margin [expr {$level eq "top" ? 0 : 6}]

proc extract_corners {name} {
    global platform corners report_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $report_dir/$name.spef
    # The extraction rules have one model, which serves both corners.
    foreach c $corners {
        read_spef -corner $c $report_dir/$name.spef
    }
}

proc hold_by_corner {label} {
    global corners
    set worst {}
    foreach c $corners {
        # in the libraries' unit, ps
        set slack [sta::worst_slack -min -corner $c]
        puts [format "eco: %s hold at %s %.1f ps" $label $c $slack]
        lappend worst $slack
    }
    return [tcl::mathfunc::min {*}$worst]
}

extract_corners eco_before
report_worst_slack -max
set before [hold_by_corner before]
set cells_before [llength [$block getInsts]]

# Routed wires can still push a few pins over Liberty's slew limit at SS
# (14 at the first routed top, behind one register of the walker), which the
# repair on global-route parasitics had left 15 ps clear.
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses pins over their slew limit"

# A miss under the functional margin is mended; shift paths keep their small
# margin of the stages before.
if {$before < $func_margin || $slew_misses > 0} {
    set old_masters [dict create]
    foreach inst [$block getInsts] { dict set old_masters [$inst getName] [[$inst getMaster] getName] }

    global_route -start_incremental
    if {$slew_misses > 0} {
        repair_design
    }
    repair_hold $func_margin 2 5

    # Cells that kept their master stay where they are, so that only new and
    # resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name]
            && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement

    # The nets on new cells are routed again. The router does not keep the
    # other nets' wires apart from the new ones (a trial left 426,090
    # markers), so every signal net loses its wires and is routed again along
    # its guides, which global route has updated only for the touched nets.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [dict size $touched] nets on them"
    global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
    set_routing_layers -signal M2-$top_layer
    detailed_route -output_drc $report_dir/eco_drc.rpt -save_guide_updates -verbose 1 {*}[route_pass_options $level]
    global_connect
    write_db $::env(KELVIN_OUT)

    # Extraction rewrites the database's wires (a DEF written after it lost
    # 44% of its size, and a database saved after it failed sign-off's
    # routing and DRC checks by the thousand), so it comes after write_db.
    extract_corners eco_after
    report_worst_slack -max
    set after [hold_by_corner after]
} else {
    puts "eco: nothing to mend"
    file copy -force $::env(KELVIN_IN) $::env(KELVIN_OUT)
}
