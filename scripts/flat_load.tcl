# Both levels' sign-off netlists and parasitics, linked flat
# FLAT_TOP and FLAT_SLICE name the sign-off output folders of the two levels.

set top_out $::env(FLAT_TOP)
set slice_out $::env(FLAT_SLICE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

set effective $top_out/timing/$mode/$corner/effective.sdc
foreach file [list $top_out/layout/final.v $slice_out/layout/final.v $top_out/parasitics/$corner.spef $slice_out/parasitics/$corner.spef $effective] {
    if {![file exists $file]} { error "missing $file" }
}

# The top's port budgets count from the reference pin that the top's own
# sign-off run took at this mode and corner. Read flat, the mean clock arrival
# would take in the slices' registers as well.
set file [open $effective]
set pins [regexp -all -inline {clocks \{clk\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $file]]
close $file
set pins [lsort -unique [lmap {match pin} $pins {set pin}]]
if {[llength $pins] != 1} { error "expected one reference pin of clk in $effective, found [llength $pins]" }
set port_reference_pin [lindex $pins 0]
puts "port budgets of clk count from $port_reference_pin"

# libraries of one corner
set dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
        read_liberty $dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
    }
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $dir/$memory.lib
}

# both levels' netlists, linked flat
read_verilog $slice_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design kelvin_sce

set slices {}
foreach cell [get_cells u_slice*] { lappend slices [get_full_name $cell] }
if {[llength $slices] != 4} { error "expected four slice instances, found [llength $slices]" }

read_spef $top_out/parasitics/$corner.spef
foreach slice $slices {
    read_spef -path $slice $slice_out/parasitics/$corner.spef
}

set clock_tree_built 1
read_sdc constraints/kelvin_sce.$mode.sdc
set_propagated_clock [all_clocks]
