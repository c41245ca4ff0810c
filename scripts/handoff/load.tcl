# Hand-off sessions: one level's routed database at one corner, with the hand-off's own parasitics

source flow/scripts/kit.tcl
# The hand-off runs its sessions side by side, one thread each, since the
# machine is shared with flow runs.
set_thread_count 1

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)/$level
set reports $::env(HANDOFF_DIR)/reports
set databases {kelvin_slice build/slice/final.odb kelvin_sce build/top/final.odb}

proc need {args} {
    foreach file $args {
        if {![file exists $file]} { error "missing $file" }
    }
}

proc load_level {} {
    global level corner views databases
    need [dict get $databases $level] $views/${level}_$corner.spef
    read_db [dict get $databases $level]
    read_kit_liberty
    if {$level eq "kelvin_sce"} {
        need $::env(HANDOFF_DIR)/kelvin_slice/kelvin_slice_$corner.lib
        read_liberty $::env(HANDOFF_DIR)/kelvin_slice/kelvin_slice_$corner.lib
    }
    read_spef $views/${level}_$corner.spef
}

# As the sign-off command times a mode: propagated clocks, on-chip
# variation, recovery, removal and clock-gating checks.
proc time_as_signoff {} {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    sta::set_analysis_type_cmd on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

proc slack_value {value} {
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        return none
    }
    return [format %.3f $value]
}

# Worst setup and hold slack of the design and at every signal port (ps)
proc slack_table {} {
    set design [list design [slack_value [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
                                 [slack_value [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
    set table {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output inout}} continue
        lappend table [list [get_full_name $port] [slack_value [get_property $port slack_max]] \
                                                 [slack_value [get_property $port slack_min]]]
    }
    return [linsert [lsort -index 0 $table] 0 $design]
}
