# Boundary delays of each slice instance, as the slice's port budgets count them (doc/budgets.rst)

source scripts/flat_load.tcl

proc ps {seconds} { sta::time_sta_ui $seconds }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# arrivals of the whole design, before any is read
sta::worst_slack_cmd max

# register clock arrivals
# The registers and the midpoint of early and late arrival are those of
# at_mean_arrival. The memories are left out, as in the sign-off session,
# which knows them as blocks.
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $memories} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set early {}
    set late {}
    dict for {key time} [::clock_arrival::edges $vertex $edge min] {
        if {[lindex $key 0] eq "clk"} { lappend early [ps $time] }
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        if {[lindex $key 0] eq "clk"} { lappend late [ps $time] }
    }
    if {![llength $early] || ![llength $late]} continue
    set owner spine
    regexp {^(u_slice[0-9]+)/} [get_full_name $pin] -> owner
    dict lappend arrivals $owner [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

set reference {}
set clock_rows {}
foreach owner [concat spine $slices] {
    if {![dict exists $arrivals $owner]} { error "no register of $owner is clocked by clk" }
    set early {}
    set late {}
    set middle {}
    foreach pair [dict get $arrivals $owner] {
        lassign $pair low high
        lappend early $low
        lappend late $high
        lappend middle [expr {($low + $high) / 2}]
    }
    set center [mean $middle]
    dict set reference $owner $center
    dict set clock_rows $owner spread [list [expr {[tcl::mathfunc::max {*}$middle] - $center}] \
        [expr {[tcl::mathfunc::min {*}$middle] - $center}]]
    dict set clock_rows $owner insertion [list [mean $late] [mean $early]]
}

set period [get_property [get_clocks clk] period]
# uncertainties as the ports SDC sets them
set setup_uncertainty 35
set hold_uncertainty 10

sta::find_requireds

# A hierarchical pin is no timing node. The latest arrival and the earliest
# required time are taken at the cell pins inside the slice, the earliest
# arrival and the latest required time at those outside, so the short wire
# on the far side of the pin is counted against the slice.
proc sides {pin slice} {
    set inside {}
    set outside {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_leaf] && ![$other is_top_level_port]} continue
        if {[string match $slice/* [get_full_name $other]]} {
            lappend inside $other
        } else {
            lappend outside $other
        }
    }
    $connected finish
    return [list $inside $outside]
}

# Arrival or required times (ps) at the cell pins of one direction, from the
# paths of clk: {{value pin transition tag} ...} and the number of paths under
# a bound from a port. Those (the raw resets) are checked against the bound
# and not against the clock. The tags that a path search adds (Filter) are
# left out.
proc path_times {pins direction min_max quantity} {
    set found {}
    set bounded 0
    foreach pin $pins {
        if {[get_property $pin direction] ne $direction} continue
        set vertex [lindex [$pin vertices] 0]
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition $min_max]
            while {[$paths has_next]} {
                set path [$paths next]
                set tag [$path tag]
                if {![regexp {^\S+ \S+ \S+ (\S+) [v^] (.*)$} $tag -> clock rest]} continue
                if {$clock ne "clk" || [string match "(clock*" $rest] || [string match "*Filter*" $rest]} continue
                set from_port 0
                foreach {match names} [regexp -all -inline {\-from \{([^\}]*)\}} $rest] {
                    if {$names ne "clk"} { set from_port 1 }
                }
                if {$from_port} {
                    incr bounded
                    continue
                }
                set value [$path $quantity]
                if {abs($value) > 1e-6} continue
                lappend found [list [ps $value] $pin $transition $tag]
            }
            $paths finish
        }
    }
    return [list $found $bounded]
}

# Boundary delay of one pin: {value leaf transition tag}, "bound" when only
# bounded paths reach it, or empty.
proc pin_delay {pin slice direction side} {
    global period setup_uncertainty hold_uncertainty
    set mean [dict get $::reference $slice]
    lassign [sides $pin $slice] inside outside
    if {$direction eq "input" && $side eq "max"} {
        lassign [path_times $inside input max arrival] times bounded
        set order -decreasing
    } elseif {$direction eq "input"} {
        lassign [path_times $outside output min arrival] times bounded
        set order -increasing
    } elseif {$side eq "max"} {
        lassign [path_times $inside output max required] times bounded
        set order -increasing
    } else {
        lassign [path_times $outside input min required] times bounded
        set order -decreasing
    }
    if {![llength $times]} { return [expr {$bounded ? "bound" : ""}] }
    lassign [lindex [lsort -real -index 0 $order $times] 0] time leaf transition tag
    if {$direction eq "input"} {
        set delay [expr {$time - $mean}]
    } elseif {$side eq "max"} {
        set delay [expr {$period + $mean - $setup_uncertainty - $time}]
    } else {
        set delay [expr {$mean + $hold_uncertainty - $time}]
    }
    return [list $delay $leaf $transition $tag]
}

# port groups of the slice, as the ports SDC lists them
set groups {
    request input req_* request output req_*
    walker input walk_* walker output walk_*
    refill input refill_* refill output refill_*
    drain input free_* drain output free_*
    commit input cmt_* commit output cmt_*
    reset input rst_n
    scan input scan_in* scan output scan_out*
    media input media_* media output media_*
}

set failing 0
set measured {}
set row_format "%-10s %-10s %-10s %9s %9s"
puts [format $row_format instance group direction max_ps min_ps]
foreach slice $slices {
    foreach {group direction pattern} $groups {
        set pins [get_pins -quiet -filter "direction == $direction" $slice/$pattern]
        set cells {}
        foreach side {max min} {
            set worst ""
            set bound 0
            foreach pin $pins {
                set candidate [pin_delay $pin $slice $direction $side]
                if {$candidate eq "bound"} { incr bound }
                if {[llength $candidate] < 2} continue
                set value [lindex $candidate 0]
                if {$worst eq "" || ($side eq "max" ? $value > [lindex $worst 0] : $value < [lindex $worst 0])} {
                    set worst [concat $candidate [list $pin]]
                }
            }
            if {$worst eq ""} {
                lappend cells [expr {$bound ? "bound" : "-"}]
                continue
            }
            lappend cells [format "%.1f" [lindex $worst 0]]
            lappend measured [concat [list $slice $group $direction $side] $worst]
        }

        # An input that only a bounded raw reset reaches has no hold paths
        # either (its false hold path goes with the bound), so both sides read
        # "bound". Any other gap fails.
        if {[lsort $cells] eq {- bound}} {
            set cells {bound bound}
        }
        if {![llength $pins] || "-" in $cells} { incr failing }
        puts [format $row_format $slice $group $direction {*}$cells]
    }
    foreach kind {spread insertion} {
        puts [format $row_format $slice registers $kind {*}[lmap value [dict get $clock_rows $slice $kind] { format "%.1f" $value }]]
    }
}
puts [format $row_format spine registers insertion {*}[lmap value [dict get $clock_rows spine insertion] { format "%.1f" $value }]]

# terms of each worst pin, on request
# They come from the worst check through the pin and its cell pin. An input's
# figure is an arrival and takes no credit for common path pessimism. An
# output's comes from a required time, which does, and crpr_ps shows the credit.
if {[info exists ::env(FLAT_TERMS)] && $::env(FLAT_TERMS)} {
    set terms_format "%-10s %-10s %-10s %-5s %-32s %8s %8s %8s %8s %8s %8s"
    puts ""
    puts [format $terms_format instance group direction side pin total_ps clock_ps cell_ps wire_ps crpr_ps slack_ps]
    foreach entry $measured {
        lassign $entry slice group direction side value leaf transition tag pin
        set mean [dict get $reference $slice]
        # A cell pin inside the slice or a load outside it is on no other
        # instance's path. A driver outside may be (cmt_drain reaches all four).
        if {($direction eq "input") == ($side eq "max")} {
            set checks [find_timing_paths -through $leaf -path_delay $side]
        } else {
            set checks [find_timing_paths -through $leaf -through $pin -path_delay $side]
        }
        if {![llength $checks]} {
            incr failing
            continue
        }
        # Everything is read off the check first: a later arrival query
        # searches again and frees it.
        set check [lindex $checks 0]
        set required [ps [$check data_required_time]]
        set target [ps [$check target_clk_delay]]
        set margin [ps [$check margin]]
        set slack [get_property $check slack]
        set end_time [ps [$check data_arrival_time]]
        set points [get_property $check points]
        set start [get_property [lindex $points 0] pin]
        set start_time [get_property [lindex $points 0] arrival]
        set leaf_time ""
        foreach point $points {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $leaf]} {
                set leaf_time [get_property $point arrival]
            }
        }
        if {$leaf_time eq ""} {
            incr failing
            continue
        }
        if {$side eq "max"} {
            set crpr [expr {$required - ($period + $target - $setup_uncertainty - $margin)}]
        } else {
            set crpr [expr {$target + $hold_uncertainty + $margin - $required}]
        }

        set clock_pin ""
        if {[get_cells -quiet -of_objects $start] ne ""} {
            set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
        }
        if {$direction eq "input" && $clock_pin eq ""} {
            set clock [expr {[dict get $reference spine] - $mean}]
            set cell [expr {$start_time - [dict get $reference spine]}]
            set wire [expr {$leaf_time - $start_time}]
        } elseif {$direction eq "input"} {
            regexp {^\S+ \S+ \S+ \S+ ([v^])} $tag -> edge
            set clock_time [get_property $clock_pin arrival_${side}_[expr {$edge eq "^" ? "rise" : "fall"}]]
            set clock [expr {$clock_time - $mean}]
            set cell [expr {$start_time - $clock_time}]
            set wire [expr {$leaf_time - $start_time}]
        } else {
            set clock [expr {$mean - $target}]
            set cell [expr {$side eq "max" ? $margin : -$margin}]
            set wire [expr {$end_time - $leaf_time}]
        }
        puts [format $terms_format $slice $group $direction $side [get_full_name $pin] \
            {*}[lmap number [list $value $clock $cell $wire $crpr $slack] { format "%.1f" $number }]]
    }
}

if {$failing} {
    puts stderr "flat_boundary: $failing groups or terms could not be measured, mode $mode, corner $corner"
    exit 1
}
exit 0
