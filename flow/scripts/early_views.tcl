# The slice's views for the top's stages after the VT ECO: the early view at
# FF (flow/scripts/slice_early_view.tcl), the view as written at SS. Sourced
# after kit.tcl, whose read_slice_views it replaces.

proc read_slice_views {} {
    global corners
    foreach name $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
        set file build/slice/views/kelvin_slice_$name.lib
        if {$name eq "FF"} { set file build/slice/views/kelvin_slice_FF_early.lib }
        read_liberty {*}$option $file
    }
}
