# The top's netlist linked against the kit and the slice's abstract and timing view at one corner
# HANDOFF_NETLIST may name another netlist, such as a broken copy.

source flow/scripts/kit.tcl
set_thread_count 1

set views $::env(HANDOFF_DIR)
set netlist [expr {[info exists ::env(HANDOFF_NETLIST)] ? $::env(HANDOFF_NETLIST) : "$views/kelvin_sce/kelvin_sce.v"}]
set slice_lef $views/kelvin_slice/kelvin_slice.lef
set slice_lib $views/kelvin_slice/kelvin_slice_$corner.lib
foreach file [list $netlist $slice_lef $slice_lib] {
    if {![file exists $file]} { error "missing $file" }
}

read_kit_lefs
read_lef $slice_lef
read_kit_liberty
read_liberty $slice_lib
read_verilog $netlist
if {[catch {link_design kelvin_sce} message]} {
    puts "FAIL link $corner: [file tail $netlist] does not link: $message"
    exit 1
}

# every instance needs a master for placement and a cell for timing
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set missing {}
dict for {name count} $masters {
    if {[get_lib_cells -quiet */$name] eq ""} {
        lappend missing "$name ($count instances) has no Liberty cell"
    }
}
if {![dict exists $masters kelvin_slice] || [dict get $masters kelvin_slice] != 4} {
    lappend missing "expected four kelvin_slice instances"
}

# the slice's pins, alike in its abstract and its timing view, which
# lists the supplies as plain pins
set lef_pins [lmap pin [[[ord::get_db] findMaster kelvin_slice] getMTerms] {$pin getName}]
set lib_pins {}
foreach pin [get_lib_pins */kelvin_slice/*] {
    if {![$pin is_bus]} { lappend lib_pins [$pin name] }
}
foreach name $lef_pins {
    if {$name ni $lib_pins} { lappend missing "slice pin $name is not in [file tail $slice_lib]" }
}
foreach name $lib_pins {
    if {$name ni $lef_pins} { lappend missing "slice pin $name is not in [file tail $slice_lef]" }
}

foreach line [lrange $missing 0 19] {
    puts "missing: $line"
}
set summary "$corner: [file tail $netlist] with [file tail $slice_lef] and [file tail $slice_lib], [dict size $masters] masters, [tcl::mathop::+ {*}[dict values $masters]] instances, [llength $lef_pins] slice pins"
if {[llength $missing]} {
    puts "FAIL link $summary, [llength $missing] missing"
    exit 1
}
puts "PASS link $summary"
