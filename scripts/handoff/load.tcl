# Hand-off sessions: one level's routed database at one corner, with the hand-off's own parasitics

source flow/scripts/kit.tcl
# The hand-off runs its sessions side by side, one thread each, since the
# machine is shared with flow runs.
set_thread_count 1

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set views $::env(HANDOFF_DIR)/$level
set reports $::env(HANDOFF_DIR)/reports
set databases [list kelvin_slice build/slice/final.odb kelvin_sce $::env(HANDOFF_TOP_BUILD)/final.odb]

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
        # The early view serves the fast corner, as in sign-off.
        set view [expr {$corner eq "FF" ? "FF_early" : $corner}]
        need $::env(HANDOFF_DIR)/kelvin_slice/kelvin_slice_$view.lib
        read_liberty $::env(HANDOFF_DIR)/kelvin_slice/kelvin_slice_$view.lib
    }
    read_spef $views/${level}_$corner.spef
    if {$::mode eq "shift"} {
        pass_test_clock_gates
    }
}

# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, as in shift mode, so the registers behind it would go unclocked and
# the port budgets would count from another reference register than
# sign-off's. A don't-care on each gate's SE keeps them clocked.
proc pass_test_clock_gates {} {
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
        set_logic_dc [get_pins -of_objects $gate -filter "name == SE"]
    }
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
