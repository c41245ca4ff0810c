# Clock tree
# The memories' clock pins are taken off before the tree is built, so that
# they don't get a macro tree of their own, and are then hung on the leaf net
# of the nearest register that shared their clock net.

source flow/scripts/kit.tcl
# The constraints set a global of their own named memories.
set memory_masters $memories
open_level $::env(KELVIN_IN)

set block [ord::get_db_block]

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

# memory clock pins back, on the nearest register's leaf net
foreach iterm [dict keys $held] {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach flop [dict get $held $iterm] {
        set box [$flop getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    $iterm connect $leaf
    puts [format "cts: %s/%s on %s, %.1f um from %s" [$inst getName] [[$iterm getMTerm] getName] [$leaf getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [$best getName]]
}

detailed_placement
check_placement

set ::clock_tree_built 1
read_level_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clocks clk > build/$::env(KELVIN_LEVEL)/reports/cts.latency.rpt
report_stage cts
write_db $::env(KELVIN_OUT)
