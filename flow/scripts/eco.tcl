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

proc extract_corners {name odb} {
    global corners report_dir
    set spef $report_dir/$name.spef
    exec env KELVIN_IN=$odb KELVIN_SPEF=$spef openroad -no_splash -threads 8 -exit flow/scripts/extract.tcl \
        > $report_dir/$name.extract.log 2>@1
    # The extraction rules have one model, which serves both corners.
    foreach c $corners {
        read_spef -corner $c $spef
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

# Pins and placement of every signal net and instance, to find what the
# repairs changed
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
proc inst_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# A cell swapped for its twin of another threshold voltage keeps its size
# and pins, so its wires and its neighbours' stay as routed.
proc footprint {place} {
    set master [[ord::get_db] findMaster [lindex $place 0]]
    return [list [$master getWidth] [$master getHeight] {*}[lrange $place 1 end]]
}

extract_corners eco_before $::env(KELVIN_IN)
report_worst_slack -max
set before [hold_by_corner before]
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses pins over their slew limit"

set pins_before [net_pins]
set places_before [inst_places]
global_route -start_incremental

# Routed wires can push a few pins over Liberty's slew limit at SS (14 at
# the first routed top), and the sign-off extraction of the finished layout
# read 13 pins over it where this stage's own extraction had seen 12 and
# mended them. The repair therefore keeps a margin below the limits.
set electrical_margin 15
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin

# The 1.1 top read +6.7 ps of setup on global-route parasitics and -34.9 ps
# once routed and extracted, on long buses from the router to the
# repeaters and in the walker, so the top repairs setup here as well. On that
# database this took 88 resizes (73 of them to a faster threshold voltage)
# and no buffer. The slice keeps 45 ps after its route and is left as routed.
if {$level eq "top"} {
    repair_timing -setup -setup_margin 10 -repair_tns 100
}
# A hold miss under the functional margin is mended; shift paths keep their
# small margin of the stages before.
if {$before < $func_margin} {
    repair_hold $func_margin 2 5
}

set places_after [inst_places]
set moved {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { lappend moved $name }
}
set removed 0
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} { incr removed }
}
if {![llength $moved] && !$removed} {
    puts "eco: nothing to mend"
    file copy -force $::env(KELVIN_IN) $::env(KELVIN_OUT)
    return
}

# Cells that kept their master and place stay where they are, so that only
# new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before [$inst getName]]
        && [lindex [dict get $places_before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# Every signal net loses its wires and is routed again along the guides,
# which global route has updated for the touched nets. A partial reroute
# (KELVIN_ECO_REROUTE=partial) keeps the wires of every net but those whose
# pins changed, whose cells moved or changed size, and those of the cells
# within 2 um of them. It is no faster here: the router's first three passes
# sweep the whole die either way (the top took 60 minutes and ended with its
# 2 earlier markers), and on the slice it stopped twice with DRT-1231 on the
# scan inputs of two untouched flops, after 34 and 37 minutes. The 1.1 top
# stopped so in each of three sessions, so neither level uses it now.
set touched [dict create]
if {[info exists ::env(KELVIN_ECO_REROUTE)] && $::env(KELVIN_ECO_REROUTE) eq "partial"} {
    set pins_after [net_pins]
    dict for {name names} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} { dict set touched $name 1 }
    }
    set places_after [inst_places]
    set reach [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places_before $name]
            && [footprint [dict get $places_before $name]] eq [footprint [dict get $places_after $name]]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set near 0
        foreach area $boxes {
            lassign $area x1 y1 x2 y2
            if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { set near 1; break }
        }
        if {!$near} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
} else {
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $places_before]}] cells added, [llength $moved] new, resized or moved, [dict size $touched] nets routed again"

# The slice routes in this session, as in release 1.0.1. The top routes in
# child sessions (route_eco.tcl): its router stopped with DRT-1231 five
# minutes into the first pass, on the scan enable of a flop whose wires the
# ECO had kept, and a router called again in the session that it stopped
# in went on from the markers of the lost pass (20,887 after one pass).
if {$level eq "top"} {
    set preroute $report_dir/eco_preroute.odb
    write_db $preroute
    for {set session 1} {1} {incr session} {
        set failed [catch {exec env KELVIN_LEVEL=$level KELVIN_IN=$preroute KELVIN_OUT=$::env(KELVIN_OUT) \
            openroad -no_splash -threads 8 -exit flow/scripts/route_eco.tcl >@stdout 2>@stderr} message options]
        if {!$failed} break
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $session == 4} {
            error "eco: routing session $session failed: $message"
        }
        puts "eco: routing session $session stopped with DRT-1231, starting another"
    }
    file delete $preroute
} else {
    set top_layer M6
    set_routing_layers -signal M2-$top_layer
    detailed_route -output_drc $report_dir/eco_drc.rpt -save_guide_updates -verbose 1 {*}[route_pass_options $level]
    global_connect
    write_db $::env(KELVIN_OUT)
}

extract_corners eco_after $::env(KELVIN_OUT)
report_worst_slack -max
set after [hold_by_corner after]
puts "eco: [sta::max_slew_violation_count] pins over their slew limit after the repair"
