# Hold ECO of the routed top against the slice's early view
#
# The top's stages up to the VT ECO time hold at the slice outputs through
# the slice's FF view, whose clock-to-output arcs follow the longest paths
# (write_timing_model writes one table an arc). At FF that reads 4 to 15 ps
# of hold that the assembled design does not have: flat timing of release
# 1.1.1 missed hold by 0.3 ps at u_walker/walk_data_q[91], where the top's
# own sign-off read +4.6 ps. This stage reads the early view at FF (the
# shortest paths, flow/scripts/slice_early_view.tcl), repairs hold at both
# corners on a fresh extraction, places only the new cells, and routes the
# nets whose pins changed, keeping every other wire. With nothing to mend,
# it passes the database on.
#
# eco.tcl carries the same bookkeeping (net pins, placements, the routing
# sessions), but a change to it would make both levels' ECO stages run
# again, so this stage keeps its own.

source flow/scripts/kit.tcl

# The fast corner reads the early view; the slow one the view as written.
proc read_slice_views {} {
    global corners
    foreach name $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
        set file build/slice/views/kelvin_slice_$name.lib
        if {$name eq "FF"} { set file build/slice/views/kelvin_slice_FF_early.lib }
        read_liberty {*}$option $file
    }
}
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

extract hold_before $::env(KELVIN_IN)
set before [hold_report before]

set pins_before [net_pins]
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

# Nets whose pins changed, and every net of a cell that moved or changed,
# lose their wires; the rest stay as routed.
set touched [dict create]
set pins_after [net_pins]
dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} { dict set touched $name 1 }
}
set places_after [inst_places]
dict for {name place} $places_after {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added [expr {[llength [$block getInsts]] - [dict size $places_before] + [llength $removed]}]
puts "hold_eco: $added cells added, [llength $removed] removed, [llength $changed] new, resized or moved, [dict size $touched] nets routed again"
foreach name $changed {
    set inst [$block findInst $name]
    puts "hold_eco: cell $name [[$inst getMaster] getName]"
}

# Routing runs in child sessions (route_eco.tcl), which start again when the
# router stops with DRT-1231 on a pin whose wires were kept.
set preroute $report_dir/hold_preroute.odb
write_db $preroute
for {set session 1} {1} {incr session} {
    set failed [catch {exec env KELVIN_LEVEL=$level KELVIN_IN=$preroute KELVIN_OUT=$::env(KELVIN_OUT) \
        openroad -no_splash -threads 8 -exit flow/scripts/route_eco.tcl >@stdout 2>@stderr} message options]
    if {!$failed} break
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 || $session == 4} {
        error "hold_eco: routing session $session failed: $message"
    }
    puts "hold_eco: routing session $session stopped with DRT-1231, starting another"
}
file delete $preroute

# The routed result, extracted again, in this session's timing
extract hold_after $::env(KELVIN_OUT)
set after [hold_report after]
puts [format "hold_eco: worst hold %.2f ps before, %.2f ps after" $before $after]
