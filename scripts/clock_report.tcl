# Clock arrival and skew at the port registers of every slice instance (make clock-report)

source scripts/flat_load.tcl

proc latency {register} {
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {![llength $pin]} { return "" }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e20} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc summary {label registers} {
    set values {}
    foreach register $registers {
        set value [latency $register]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} {
        puts [format "%-22s no clocked port registers" $label]
        incr ::failing
        return
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
    return $mean
}

set failing 0
puts "clock at port registers, mode $mode, corner $corner (ps from the clk port)"
puts [format "%-22s %6s %9s %9s %9s %9s" "instance" "count" "min" "mean" "max" "skew"]
set means {}
foreach slice $slices {
    set registers {}
    set inputs [get_pins -filter "direction == input" $slice/*]
    set outputs [get_pins -filter "direction == output" $slice/*]
    foreach path [find_timing_paths -through $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend registers [get_cells -of_objects [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend registers [get_cells -of_objects [get_property $path startpoint]]
    }
    set registers [lsort -unique $registers]
    set kept {}
    foreach cell $registers {
        if {[string match $slice/* [get_full_name $cell]]} { lappend kept $cell }
    }
    lappend means [summary $slice $kept]
}
if {[llength $means] == 4 && [lsearch $means ""] < 0} {
    puts [format "spread of the four means: %.1f ps" [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# the top's port budgets count from this pin in both the top's run and flat
set reference [get_pins $port_reference_pin]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
if {$early eq "" || $late eq "" || $late > 1e20} {
    puts "no clock arrival at the port reference $port_reference_pin"
    incr failing
} else {
    puts [format "port reference %s: %.1f ps" $port_reference_pin [expr {($early + $late) / 2.0}]]
}
exit [expr {$failing ? 1 : 0}]
