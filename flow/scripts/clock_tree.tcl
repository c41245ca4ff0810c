# Clock tree
# The memories' clock pins are taken off before the tree is built, so that
# they don't get a macro tree of their own, and are then hung on the leaf net
# of the nearest register that shared their clock net.

source flow/scripts/kit.tcl
# The constraints set a global of their own named memories.
set memory_masters $memories
open_level $::env(KELVIN_IN)

set block [ord::get_db_block]
set db [ord::get_db]

# memory clock pins off the tree
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set neighbours {}
        foreach sink [$net getITerms] {
            set master [[$sink getInst] getMaster]
            if {[$sink isInputSignal] && [string match SDFH* [$master getName]]} { lappend neighbours [$sink getInst] }
        }
        if {![llength $neighbours]} { error "no register shares the clock net [$net getName] of [$inst getName]" }
        dict set held $iterm $neighbours
        $iterm disconnect
    }
}
puts "cts: [dict size $held] memory clock pins held off the tree"

set buffer BUFx12_ASAP7_75t_SL
clock_tree_synthesis -root_buf $buffer -buf_list [list $buffer] -sink_clustering_enable -repair_clock_nets

# memory clock pins back, each behind a buffer of its own beside the pin
# A memory's clock pin loads 25 fF, as much as fifty flops, and three of
# them on one leaf took its flops to 66 ps of clock slew at TT (60 allowed).
# The buffer is fed from the leaf whose driver stands nearest the pin, among
# the leaves of the registers that shared the memory's clock net.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach iterm [dict keys $held] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach flop [dict get $held $iterm] {
        set leaf [[$flop findITerm CLK] getNet]
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    set name memory_clock_$count
    set clock_buffer [odb::dbInst_create $block [$db findMaster $buffer] clkbuf_$name]
    $clock_buffer setLocation $x $y
    $clock_buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$clock_buffer findITerm A] connect $best
    [$clock_buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "cts: %s/%s behind clkbuf_%s on %s, whose driver is %.1f um away" [$inst getName] \
        [[$iterm getMTerm] getName] $name [$best getName] [expr {$best_distance / double($dbu)}]]
    incr count
}
global_connect

detailed_placement
check_placement

set ::clock_tree_built 1
read_level_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clocks clk > build/$::env(KELVIN_LEVEL)/reports/cts.latency.rpt
report_stage cts
write_db $::env(KELVIN_OUT)
