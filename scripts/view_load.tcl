# The top's sign-off layout with the slice's Liberty view and the top's parasitics, one corner
# FLAT_TOP names the top's sign-off output folder and FLAT_CORNER the corner;
# the slice's view is read from build/slice/views unless FLAT_VIEW names
# one. Functional mode.

set top_out $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set spef $top_out/parasitics/$corner.spef
# FLAT_VIEW may name another view of the slice, such as the early view.
set view [expr {[info exists ::env(FLAT_VIEW)] ? $::env(FLAT_VIEW) : "build/slice/views/kelvin_slice_$corner.lib"}]
foreach file [list $top_out/layout/final.odb $spef $view] {
    if {![file exists $file]} { error "missing $file" }
}

suppress_message STA 1212
set dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
        read_liberty $dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
    }
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $dir/$memory.lib
}
read_liberty $view
read_db $top_out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set clock_tree_built 1
read_sdc constraints/kelvin_sce.func.sdc
set_propagated_clock [all_clocks]

set slices [lmap cell [get_cells u_slice*] { get_full_name $cell }]
if {[llength $slices] != 4} { error "expected four slice instances, found [llength $slices]" }
