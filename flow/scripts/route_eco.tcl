# Detailed route of the top's ECO, in a session of its own
#
# Exit status 3 asks the ECO stage for another session: the router stopped
# with DRT-1231 (a pin without an access point) on a cell whose wires the
# ECO had kept, and those wires are now gone from KELVIN_IN. A router that
# has stopped once is not called again in the same session, since its next
# pass starts from the markers of the lost one.

source flow/scripts/kit.tcl
read_db $::env(KELVIN_IN)

set level $::env(KELVIN_LEVEL)
set report_dir build/$level/reports
set block [ord::get_db_block]
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer

proc unroute {net why} {
    if {$net eq "NULL" || [$net isSpecial]} return
    set wire [$net getWire]
    if {$wire eq "NULL"} return
    odb::dbWire_destroy $wire
    puts "route_eco: [$net getName] loses its wires ($why)"
}

proc route {} {
    global report_dir level
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/eco_drc.rpt -save_guide_updates -verbose 1 {*}[route_pass_options $level]} message]
    set output [utl::teeStringEnd]
    return [list $failed $message $output]
}

# signal nets named by the markers of a report, and those of the cells
# within 1 um of a marker
proc marker_nets {report} {
    set block [ord::get_db_block]
    set reach [expr {[$block getDbUnitsPerMicron]}]
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            dict set nets $name 1
        }
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            set x1 [expr {round($x1 * $reach) - $reach}]
            set y1 [expr {round($y1 * $reach) - $reach}]
            set x2 [expr {round($x2 * $reach) + $reach}]
            set y2 [expr {round($y2 * $reach) + $reach}]
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL"} { dict set nets [$net getName] 1 }
                }
            }
        }
    }
    close $file
    return [dict keys $nets]
}

lassign [route] failed message output
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
        error "route_eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
        if {$inst eq "NULL"} { error "route_eco: no cell $name for pin $pin" }
        foreach iterm [$inst getITerms] { unroute [$iterm getNet] "DRT-1231 on $pin" }
    }
    write_db $::env(KELVIN_IN)
    exit 3
}

# Markers left after the last pass: the nets around each lose their wires
# and are routed again, at most twice.
for {set round 1} {$round <= 2} {incr round} {
    set names [marker_nets $report_dir/eco_drc.rpt]
    if {![llength $names]} break
    foreach name $names { unroute [$block findNet $name] "marker, round $round" }
    lassign [route] failed message output
    if {$failed} { error "route_eco: detailed route of round $round failed: $message" }
}

global_connect
write_db $::env(KELVIN_OUT)
