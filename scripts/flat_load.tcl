# Both levels' sign-off netlists and parasitics, linked flat
# FLAT_TOP and FLAT_SLICE name the sign-off output folders of the two levels.

set top_out $::env(FLAT_TOP)
set slice_out $::env(FLAT_SLICE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [list $top_out/layout/final.v $slice_out/layout/final.v $top_out/parasitics/$corner.spef $slice_out/parasitics/$corner.spef] {
    if {![file exists $file]} { error "missing $file" }
}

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
