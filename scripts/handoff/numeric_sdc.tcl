# One mode's constraints at one corner, with every port budget's clock reference written as a number

source scripts/handoff/load.tcl

set source_sdc constraints/$level.$mode.sdc
set numeric $views/constraints/$level.$mode.$corner.sdc
need $source_sdc
load_level
set ::clock_tree_built 1
read_sdc $source_sdc
time_as_signoff

# slack under the source constraints, for the check of the copy
file mkdir $reports
set table [slack_table]
set report [open $reports/$level.$mode.$corner.source.slack w]
puts $report "# $source_sdc at $corner on [dict get $databases $level]: name, setup ps, hold ps"
foreach row $table {
    puts $report [join $row " "]
}
close $report

write_sdc -no_timestamp -digits 6 $numeric.written

# A budget with a reference pin counts from the clock's arrival there, late
# for a -max value and early for a -min one, on the rising edge. An input
# delay adds that arrival and an output delay subtracts it, which gives the
# same arrival and required times with the clock taken at its source.
proc reference_arrival {pin side} {
    set value [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at reference pin $pin"
    }
    return $value
}

# write_sdc continues long commands on the next line.
set written [open $numeric.written]
regsub -all {\\\n\s*} [read -nonewline $written] " " text
set lines [split $text \n]
close $written

set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set converted {}
set references {}
set outputs {}
foreach line $lines {
    if {[string first -reference_pin $line] < 0} {
        lappend converted $line
        continue
    }
    if {![regexp $pattern $line -> command delay options pin port]
            || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]
            || [string first -clock_fall $options] >= 0} {
        error "unexpected reference pin constraint: $line"
    }
    set sides {}
    foreach side {-min -max} {
        if {[string first " $side " " $options "] >= 0} { lappend sides $side }
    }
    if {![llength $sides]} {
        set sides {-min -max}
    }
    foreach side $sides {
        set arrival [reference_arrival $pin [string range $side 1 end]]
        dict set references $pin $side [format %.3f $arrival]
        if {$command eq "set_input_delay"} {
            set value [expr {$delay + $arrival}]
        } else {
            set value [expr {$delay - $arrival}]
            dict set outputs $port $side [list $clock $arrival]
        }
        set rest [string map {" -min " " " " -max " " "} " $options "]
        lappend converted "$command [format %.6f $value] [string trim $rest] $side \[get_ports {$port}\]"
    }
}

# A bound that ignores clock latency does not count the reference pin's
# arrival at an output, but it would count the arrival now folded into the
# output delay. Each such bound gets a tighter twin to those outputs, which
# takes precedence because it names them, or is replaced by it where it
# names exactly those outputs.
set bounds {}
foreach line $converted {
    lappend bounds $line
    if {![regexp {^(set_max_delay|set_min_delay) (.*) (\S+)$} $line -> command options value]
            || [string first -ignore_clock_latency $options] < 0} continue
    if {[regexp {\-(rise|fall)_to } $options]} {
        error "unexpected bound: $line"
    }
    set side [expr {$command eq "set_max_delay" ? "-max" : "-min"}]
    set at [string first " -to " " $options"]
    set targets ""
    if {$at >= 0} {
        set targets [string range $options $at+3 end]
        set options [string trim [string range $options 0 $at-1]]
    }
    set named [concat {*}[lmap {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $targets] {set name}]]
    set clocks [lmap {match name} [regexp -all -inline {get_clocks \{([^\}]+)\}} $targets] {set name}]

    set groups {}
    dict for {port sides} $outputs {
        if {![dict exists $sides $side]} continue
        lassign [dict get $sides $side] clock arrival
        if {$at >= 0 && $port ni $named && $clock ni $clocks} continue
        dict lappend groups $arrival $port
    }
    if {$at >= 0 && [dict size $groups] == 1 && ![llength $clocks] && [string first get_pins $targets] < 0
            && [lsort $named] eq [lsort [lindex $groups 1]]} {
        set bounds [lrange $bounds 0 end-1]
    }
    dict for {arrival ports} $groups {
        lappend bounds "$command $options -to \[get_ports {$ports}\] [format %.6f [expr {$value - $arrival}]]"
    }
}
set converted $bounds

set out [open $numeric w]
puts $out "# scripts/handoff/numeric_sdc.tcl from $source_sdc at $corner (ps, fF), [dict get $databases $level]"
dict for {pin sides} $references {
    puts $out "# budgets counted from $pin: late [dict get $sides -max] ps, early [dict get $sides -min] ps"
}
if {$mode eq "shift"} {
    puts $out "# set_logic_dc on the clock gates' SE pins keeps their registers clocked in OpenSTA, as in sign-off"
}
puts $out [join $converted \n]
close $out
file delete $numeric.written
puts "wrote $numeric: [llength $lines] lines, [dict size $references] reference pins"
