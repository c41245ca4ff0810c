# Scan chains stitched by location after global placement
# The slice has eight chains from scan_in[k] to scan_out[k]. At the top,
# core chain k runs through its share of the spine's clk registers and then
# through chain k of u_slice0 to u_slice3, with a DLLx1 lockup latch ahead of
# every slice; scan_in[8] to scan_out[8] takes the csr_clk registers.

source flow/scripts/kit.tcl
read_db $::env(KELVIN_IN)

set level $::env(KELVIN_LEVEL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties every scan output low through a buffer. Those cells are
# removed, and the port is joined to the last register of its chain.
proc free_scan_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { error "$name feeds [[$iterm getInst] getName]" }
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend ::tie_nets [$input getNet] }
            }
            odb::dbInst_destroy $driver
        }
        $bterm disconnect
        odb::dbNet_destroy $net
    }
    return $bterm
}

proc drop_unused_ties {} {
    foreach net [lsort -unique $::tie_nets] {
        set loads 0
        set ties {}
        foreach iterm [$net getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach tie $ties { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $net
            incr ::ties_removed [llength $ties]
        }
    }
}
set tie_nets {}
set ties_removed 0

proc qn_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc connect_si {flop net} {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
}

# Chains by location
# Registers are cut into vertical strips of equal count, one per chain. A
# chain climbs the west half of its strip and comes back down the east half,
# so it starts and ends near the edge at the low y (the slice's spine edge).
proc order_chains {flops count {from_top 0}} {
    set placed {}
    foreach flop $flops { lappend placed [list {*}[centre $flop] $flop] }
    set placed [lsort -integer -index 0 $placed]
    set total [llength $placed]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set strip [lrange $placed $first $last]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        if {$from_top} {
            set up [lreverse $up]
            set down [lreverse $down]
        }
        set chain {}
        foreach item [concat $up $down] { lappend chain [lindex $item 2] }
        lappend chains $chain
    }
    return $chains
}

# A synchronizer's first stage is followed in its chain by its second stage,
# which it alone feeds, so that no chain hands a first stage's output on to
# anything else or ends on it.
proc second_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    set frontier [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    return ""
}

proc pair_synchronizers {chains} {
    set pairs {}
    foreach chain $chains {
        foreach flop $chain {
            if {[string match *sync_stage1* [$flop getName]]} {
                set second [second_stage $flop]
                if {$second eq ""} { error "no second stage behind [$flop getName]" }
                dict set pairs $flop $second
            }
        }
    }
    set seconds [dict values $pairs]
    set result {}
    foreach chain $chains {
        set ordered {}
        foreach flop $chain {
            if {$flop in $seconds} continue
            lappend ordered $flop
            if {[dict exists $pairs $flop]} { lappend ordered [dict get $pairs $flop] }
        }
        lappend result $ordered
    }
    puts "scan: [dict size $pairs] synchronizer first stages kept ahead of their second stage"
    return $result
}

proc stitch {chain input_net} {
    set net $input_net
    foreach flop $chain {
        connect_si $flop $net
        set net [qn_net $flop]
    }
    return $net
}

proc chain_length {chain} {
    set length 0
    set previous ""
    foreach flop $chain {
        if {$previous ne ""} {
            lassign [centre $previous] x1 y1
            lassign [centre $flop] x2 y2
            set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        set previous $flop
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_chains {chains} {
    set k 0
    foreach chain $chains {
        puts [format "scan: chain %d, %d registers, %.0f um between registers, from %s to %s" $k [llength $chain] \
            [chain_length $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr k
    }
}

proc join_output {net port} {
    set bterm [free_scan_output $port]
    $bterm connect $net
}

# registers by clock, traced back through the clock gates to a port
proc clock_port {net} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [clock_port [[$driver findITerm CLK] getNet]]
        }
    }
    error "clock net [$net getName] reaches no port through clock gates"
}
set clock_net [port_net clk]
set core_flops {}
set csr_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port eq "clk"} {
        lappend core_flops $inst
    } elseif {$level eq "top" && $port eq "csr_clk"} {
        lappend csr_flops $inst
    } else {
        error "[$inst getName] is clocked from $port, which is neither clk nor csr_clk"
    }
}
puts "scan: [llength $core_flops] clk registers, [llength $csr_flops] csr_clk registers"

if {$level eq "slice"} {
    set chains [pair_synchronizers [order_chains $core_flops 8]]
    for {set k 0} {$k < 8} {incr k} {
        set tail [stitch [lindex $chains $k] [port_net "scan_in\[$k\]"]]
        join_output $tail "scan_out\[$k\]"
    }
    report_chains $chains
} else {
    # The spine runs east-west between the rows, so its strips are taken
    # from the top of each strip down, towards the north slices' pins.
    set chains [pair_synchronizers [order_chains $core_flops 8 1]]
    set slices {}
    foreach index {0 1 2 3} { lappend slices [$block findInst u_slice$index] }
    set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
    set latches 0
    for {set k 0} {$k < 8} {incr k} {
        set net [stitch [lindex $chains $k] [port_net "scan_in\[$k\]"]]
        foreach slice $slices {
            # lockup latch, transparent while clk is low, beside the slice's scan input
            set slice_in [$slice findITerm "scan_in\[$k\]"]
            set tie [$slice_in getNet]
            if {$tie ne "NULL"} {
                lappend tie_nets $tie
                $slice_in disconnect
            }
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_[$slice getName]_$k"]
            [$latch findITerm CLK] connect $clock_net
            [$latch findITerm D] connect $net
            set latch_out [odb::dbNet_create $block "scan_lockup_[$slice getName]_${k}_q"]
            [$latch findITerm Q] connect $latch_out
            $slice_in connect $latch_out
            set pin_box [$slice_in getBBox]
            $latch setLocation [$pin_box xMin] [$pin_box yMin]
            $latch setPlacementStatus PLACED
            incr latches

            set slice_out [$slice findITerm "scan_out\[$k\]"]
            set net [$slice_out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$slice getName]_scan_out_$k"]
                $slice_out connect $net
            }
        }
        join_output $net "scan_out\[$k\]"
    }
    report_chains $chains
    puts "scan: $latches lockup latches"

    set csr_chain [lindex [pair_synchronizers [order_chains $csr_flops 1]] 0]
    set tail [stitch $csr_chain [port_net "scan_in\[8\]"]]
    join_output $tail "scan_out\[8\]"
    report_chains [list $csr_chain]
}

drop_unused_ties
puts "scan: $ties_removed tie cells left without loads removed"

write_db $::env(KELVIN_OUT)
