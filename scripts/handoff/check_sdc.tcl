# The numeric copy of one mode's constraints against the slack of its source SDC at the same corner
# HANDOFF_SDC may name another copy, such as a broken one.

source scripts/handoff/load.tcl

set numeric $views/constraints/$level.$mode.$corner.sdc
if {[info exists ::env(HANDOFF_SDC)]} {
    set numeric $::env(HANDOFF_SDC)
}
set expected_file $reports/$level.$mode.$corner.source.slack
need $numeric $expected_file
load_level
read_sdc $numeric
time_as_signoff

set expected {}
set file [open $expected_file]
foreach line [split [read -nonewline $file] \n] {
    if {[string match #* $line]} continue
    if {[llength $line] != 3} { error "unparsed line in $expected_file: $line" }
    dict set expected [lindex $line 0] [lrange $line 1 2]
}
close $file

set table [slack_table]
set report [open $reports/[file rootname [file tail $numeric]].slack w]
set differences {}
set largest 0.0
foreach row $table {
    lassign $row name setup hold
    puts $report [join $row " "]
    if {![dict exists $expected $name]} {
        lappend differences "$name not in the source's table"
        continue
    }
    foreach value [list $setup $hold] reference [dict get $expected $name] side {setup hold} {
        if {$value eq "none" || $reference eq "none"} {
            if {$value ne $reference} { lappend differences "$name $side $value, source $reference" }
            continue
        }
        set difference [expr {abs($value - $reference)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference > 0.1} { lappend differences "$name $side $value, source $reference" }
    }
    dict unset expected $name
}
close $report
foreach name [dict keys $expected] {
    lappend differences "$name missing"
}

foreach line [lrange $differences 0 19] {
    puts "differs: $line"
}
lassign [lindex $table 0] name setup hold
set summary "$level $mode $corner: setup $setup ps, hold $hold ps, [expr {[llength $table] - 1}] ports, largest difference [format %.3f $largest] ps"
if {[llength $differences]} {
    puts "FAIL sdc $summary, [llength $differences] differ ($numeric)"
    exit 1
}
puts "PASS sdc $summary ($numeric)"
