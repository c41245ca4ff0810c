# Setup repair by threshold voltage on a routed database, shared by the VT
# ECO and the hold ECO
#
# Cells on paths short of setup take their SLVT twin, which has the same
# footprint and pins, so every wire stays as routed. A swap that brings the
# worst hold of the loaded corners under hold_floor is taken back.

proc slvt_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} { return "" }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return ""
    }
    return $twin
}

proc worst_hold {} {
    set worst {}
    foreach c $::corners { lappend worst [sta::worst_slack -min -corner $c] }
    return [tcl::mathfunc::min {*}$worst]
}

# Swaps in rounds until setup reaches setup_margin or nothing changes; returns
# the number of cells swapped and the number taken back for hold.
proc vt_setup_swaps {label setup_margin hold_floor} {
    set block [ord::get_db_block]
    set swapped 0
    set refused 0
    set tried [dict create]
    for {set round 1} {$round <= 10} {incr round} {
        if {[sta::worst_slack -max] >= $setup_margin} break
        # Paths go stale with the first swap, so the cells are gathered first.
        set candidates {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                # ports have no instance terminal
                if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
                if {[$iterm getIoType] ne "OUTPUT"} continue
                set name [[$iterm getInst] getName]
                if {[dict exists $tried $name]} continue
                dict set tried $name 1
                lappend candidates $name
            }
        }

        set changed 0
        foreach name $candidates {
            set inst [$block findInst $name]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
            set twin [slvt_twin $master]
            if {$twin eq ""} continue

            $inst swapMaster $twin
            if {[worst_hold] < $hold_floor} {
                $inst swapMaster $master
                incr refused
                continue
            }
            incr swapped
            incr changed
            puts "$label: $name [$master getName] -> [$twin getName]"
        }
        puts [format "%s: round %d, %d cells swapped, setup %.2f ps" $label $round $changed [sta::worst_slack -max]]
        if {!$changed} break
    }
    return [list $swapped $refused]
}
