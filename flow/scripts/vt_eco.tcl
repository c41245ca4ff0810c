# Setup ECO by threshold voltage on the routed database
#
# The top's extraction after its ECO can leave a few paths some ps short of
# setup. Cells on those paths take their SLVT twin, which has the same
# footprint and pins, so every wire stays as routed and only the layout is
# streamed again. A swap that would bring a hold check at FF under the
# margin is taken back.

source flow/scripts/kit.tcl
source flow/scripts/vt_swap.tcl
# The hold ECO runs this stage again on its routed result with the early
# view at FF (KELVIN_EARLY_FF).
if {[info exists ::env(KELVIN_EARLY_FF)]} {
    source flow/scripts/early_views.tcl
}
open_level $::env(KELVIN_IN)

foreach c $corners {
    read_spef -corner $c $::env(KELVIN_SPEF)
}

# in the libraries' unit, ps
set setup_margin 5.0
set hold_margin 2.0

set start_setup [sta::worst_slack -max]
set start_hold [worst_hold]
puts [format "vt_eco: before, setup %.2f ps, hold %.2f ps" $start_setup $start_hold]
set hold_floor [expr {min($hold_margin, $start_hold)}]

lassign [vt_setup_swaps vt_eco $setup_margin $hold_floor] swapped refused

set end_setup [sta::worst_slack -max]
set end_hold [worst_hold]
puts [format "vt_eco: after, setup %.2f ps, hold %.2f ps, %d cells swapped, %d taken back for hold" \
    $end_setup $end_hold $swapped $refused]
report_worst_slack -max
report_worst_slack -min
write_db $::env(KELVIN_OUT)
