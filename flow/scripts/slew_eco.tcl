# Slew ECO by threshold voltage on the hold ECO's routed result
#
# The hold ECO routes every net again, and no repair follows that route but
# the VT ECO's, which looks at setup only. Sign-off of its first result read
# one pin over the SDC's 320 ps slew limit at SS, the output of an INVx1 in
# repeater 3 (322.9 ps, record 030). A driver whose pin or loads come within
# the margin of the limit takes its SLVT twin, which drives harder with the
# same footprint and pins, so every wire stays as routed. A swap that brings
# hold under the floor is taken back.

source flow/scripts/kit.tcl
source flow/scripts/early_views.tcl
source flow/scripts/vt_swap.tcl
open_level $::env(KELVIN_IN)
foreach c $corners {
    read_spef -corner $c $::env(KELVIN_SPEF)
}

set block [ord::get_db_block]
# The kit's Liberty allows 320 ps at SS, sign-off's limit. The flow's
# extraction read the pin above as sign-off did, 322.9 ps; a driver within
# 5% of the limit is taken.
set slew_limit 320.0
set margin 0.05
set hold_margin 2.0

set hold_floor [expr {min($hold_margin, [worst_hold])}]
puts [format "slew_eco: before, setup %.2f ps, hold %.2f ps, %d pins over the slew limit" \
    [sta::worst_slack -max] [worst_hold] [sta::max_slew_violation_count]]

# Pins within the margin, from the violator report at the tightened limit.
# The slices' input pins have no limit in their view and are not this
# stage's to mend, so only pins of standard cells count.
set limit [expr {$slew_limit * (1.0 - $margin)}]
set_max_transition $limit [current_design]
puts "slew_eco: [sta::max_slew_violation_count] pins over $limit ps"
set report build/top/reports/slew_eco.rpt
report_check_types -max_slew -violators > $report
set file [open $report]
set drivers [dict create]
foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { error "slew_eco: no pin $name, from $report" }
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        dict set drivers [$inst getName] $inst
    }
}
close $file
puts "slew_eco: [dict size $drivers] standard-cell drivers within [expr {round($margin * 100)}]% of the limit"

set swapped 0
set refused 0
dict for {name inst} $drivers {
    set master [$inst getMaster]
    set twin [slvt_twin $master]
    if {$twin eq ""} {
        puts "slew_eco: $name [$master getName] has no SLVT twin"
        continue
    }
    $inst swapMaster $twin
    if {[worst_hold] < $hold_floor} {
        $inst swapMaster $master
        incr refused
        continue
    }
    incr swapped
    puts "slew_eco: $name [$master getName] -> [$twin getName]"
}
puts [format "slew_eco: after, setup %.2f ps, hold %.2f ps, %d pins over %.0f ps, %d cells swapped, %d taken back for hold" \
    [sta::worst_slack -max] [worst_hold] [sta::max_slew_violation_count] $limit $swapped $refused]
write_db $::env(KELVIN_OUT)
