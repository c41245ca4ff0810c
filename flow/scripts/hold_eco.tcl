# Hold ECO of the routed top against the slice's early view
#
# The top's stages up to the VT ECO time hold at the slice outputs through
# the slice's FF view, whose clock-to-output arcs follow the longest paths
# (write_timing_model writes one table an arc). At FF that reads 4 to 15 ps
# of hold that the assembled design does not have: flat timing of release
# 1.1.1 missed hold by 0.3 ps at u_walker/walk_data_q[91], where the top's
# own sign-off read +4.6 ps. This stage reads the early view at FF (the
# shortest paths, flow/scripts/slice_early_view.tcl), repairs hold at both
# corners on a fresh extraction, places only the new cells, routes every
# signal net again along the guides, and mends setup by threshold voltage
# (vt_eco.tcl, in a child session with the early view). With nothing to
# mend, it passes the database on.
#
# eco.tcl carries the same bookkeeping (placements, the routing sessions),
# but a change to it would make both levels' ECO stages run
# again, so this stage keeps its own.

source flow/scripts/kit.tcl
source flow/scripts/early_views.tcl
open_level $::env(KELVIN_IN)

set level $::env(KELVIN_LEVEL)
if {$level ne "top"} { error "hold_eco: the stage is the top's" }
set report_dir build/$level/reports
set block [ord::get_db_block]

# In ps. Flat timing reads the slice outputs 2 to 5 ps above the early view
# (the view's clock arrives with no slew), and sign-off's extraction read the
# top's worst hold at FF 2 ps below the VT ECO's (record 029). Functional
# paths keep 5 ps, shift paths the 2 ps of the stages before.
set func_margin 5
set shift_margin 2
set buffer_percent 2

proc extract {name odb} {
    global corners report_dir
    set spef $report_dir/$name.spef
    exec env KELVIN_IN=$odb KELVIN_SPEF=$spef openroad -no_splash -threads 8 -exit flow/scripts/extract.tcl \
        > $report_dir/$name.extract.log 2>@1
    # The extraction rules have one model, which serves both corners.
    foreach c $corners {
        read_spef -corner $c $spef
    }
}

# worst hold of each corner in a mode: scan_en 0 (func) or 1 (shift)
proc hold_report {label} {
    global corners
    set worst {}
    foreach mode {func shift} {
        set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
        foreach c $corners {
            set slack [sta::worst_slack -min -corner $c]
            puts [format "hold_eco: %s, %s hold at %s %.2f ps" $label $mode $c $slack]
            lappend worst $slack
        }
    }
    unset_case_analysis [get_ports scan_en]
    puts [format "hold_eco: %s, setup %.2f ps" $label [sta::worst_slack -max]]
    return [tcl::mathfunc::min {*}$worst]
}

proc inst_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

extract hold_before $::env(KELVIN_IN)
set before [hold_report before]

set places_before [inst_places]
global_route -start_incremental
repair_hold $func_margin $shift_margin $buffer_percent

set places_after [inst_places]
set changed {}
dict for {name place} $places_after {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} { lappend changed $name }
}
set removed {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} { lappend removed $name }
}
if {![llength $changed] && ![llength $removed]} {
    puts "hold_eco: nothing to mend"
    global_route -end_incremental
    file copy -force $::env(KELVIN_IN) $::env(KELVIN_OUT)
    return
}

# Cells that kept their master and place stay where they are.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [lindex [dict get $places_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental -congestion_report_file $report_dir/congestion_hold.rpt

# Every signal net loses its wires and is routed again along the guides, as
# in the ECO stage. Routing only the nets whose pins changed kept the other
# wires, but the router stopped with DRT-1231 on a pin of an untouched flop
# in each of two sessions (u_walker/bump_durable[95]/SI in the first pass,
# g_repeater[3].u_repeater/req_line[24]/SE in the second, record 030), as the
# ECO stage's partial reroute had (record 024).
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr touched }
}
set added [expr {[llength [$block getInsts]] - [dict size $places_before] + [llength $removed]}]
puts "hold_eco: $added cells added, [llength $removed] removed, [llength $changed] new, resized or moved, $touched nets routed again"
foreach name $changed {
    set inst [$block findInst $name]
    puts "hold_eco: cell $name [[$inst getMaster] getName]"
}

# Routing runs in child sessions (route_eco.tcl), which start again when the
# router stops with DRT-1231.
set preroute $report_dir/hold_preroute.odb
set routed $report_dir/hold_routed.odb
write_db $preroute
for {set session 1} {1} {incr session} {
    set failed [catch {exec env KELVIN_LEVEL=$level KELVIN_IN=$preroute KELVIN_OUT=$routed \
        openroad -no_splash -threads 8 -exit flow/scripts/route_eco.tcl >@stdout 2>@stderr} message options]
    if {!$failed} break
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $session == 4} {
        error "hold_eco: routing session $session failed: $message"
    }
    puts "hold_eco: routing session $session stopped with DRT-1231, starting another"
}
file delete $preroute

# The routed result, extracted again
extract hold_after $routed
set after [hold_report after]
puts [format "hold_eco: worst hold %.2f ps before, %.2f ps after the route" $before $after]

# Setup by threshold voltage on that extraction, with the early view's hold
# as the guard
exec env KELVIN_LEVEL=$level KELVIN_TREE=1 KELVIN_CORNERS=$corners KELVIN_EARLY_FF=1 KELVIN_IN=$routed \
    KELVIN_SPEF=$report_dir/hold_after.spef KELVIN_OUT=$::env(KELVIN_OUT) \
    openroad -no_splash -threads 8 -exit flow/scripts/vt_eco.tcl >@stdout 2>@stderr
file delete $routed
