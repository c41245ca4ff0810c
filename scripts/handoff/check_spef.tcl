# One level's parasitics at one corner, read onto its hand-off netlist
# HANDOFF_SPEF may name another copy, such as a broken one.

source flow/scripts/kit.tcl
set_thread_count 1

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_DIR)
set netlist $views/$level/$level.v
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$views/$level/${level}_$corner.spef"}]
set files [list $netlist $spef]
if {$level eq "kelvin_sce"} {
    lappend files $views/kelvin_slice/kelvin_slice.lef $views/kelvin_slice/kelvin_slice_$corner.lib
}
foreach file $files {
    if {![file exists $file]} { error "missing $file" }
}

read_kit_lefs
read_kit_liberty
if {$level eq "kelvin_sce"} {
    read_lef $views/kelvin_slice/kelvin_slice.lef
    read_liberty $views/kelvin_slice/kelvin_slice_$corner.lib
}
read_verilog $netlist
link_design $level
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [string trim [sta::redirect_string_end]] \n]

# A driver without a net or a load, such as a clock-tree dummy load or an
# unused memory output, has no wire to annotate. Any other must be annotated.
set counts {}
set faults {}
set kind ""
foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        dict set counts $kind $count
        continue
    }
    set name [string trim $line]
    if {$kind eq "" || $name eq "" || [llength $name] != 1} {
        error "unparsed line of report_parasitic_annotation: $line"
    }
    # A port's net has the port's name.
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "unknown driver in report_parasitic_annotation: $line"
    }
    set loads 0
    if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$kind eq "partially unannotated" || $loads > 0} {
        lappend faults "$kind $name ($loads loads)"
    }
}
foreach kind {unannotated "partially unannotated"} {
    if {![dict exists $counts $kind]} { error "report_parasitic_annotation gave no count of $kind drivers" }
}

foreach line [lrange $faults 0 19] {
    puts "not annotated: $line"
}
set summary "$level $corner: [file tail $spef] on [file tail $netlist], [llength [get_nets *]] nets, [dict get $counts unannotated] drivers without a wire and [llength $faults] with loads unannotated"
if {[llength $faults]} {
    puts "FAIL spef $summary"
    exit 1
}
puts "PASS spef $summary"
