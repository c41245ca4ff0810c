# kelvin_sce floorplan: die from the slice abstract, four slices, spine, pins, taps

source flow/scripts/kit.tcl
source flow/top/settings.tcl
read_kit_lefs
read_lef build/slice/views/kelvin_slice.lef

# channel within a row
# The channel is widened until the east slices stand a whole M5 strap pitch
# from the west ones, so that every slice's pins, which keep clear of its
# own straps, keep clear of the top's as well. A slice a few sites narrower
# can widen it past the target, so we stop here, on the abstract alone.
set master [[ord::get_db] findMaster kelvin_slice]
if {$master eq "NULL"} {
    error "build/slice/views/kelvin_slice.lef holds no kelvin_slice"
}
set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {[$master getWidth] / double($tech_dbu)}]
set channel [expr {$m5_strap_pitch * ceil(($slice_width + $slice_channel) / $m5_strap_pitch) - $slice_width}]
puts [format "channel: %.2f um between the slices of a row, at most %.1f um" $channel $channel_max]
if {$channel > $channel_max} {
    error [format "channel between the slices of a row %.2f um for slices %.2f um wide, target at most %.1f um" $channel $slice_width $channel_max]
}

read_kit_liberty
read_liberty build/slice/views/kelvin_slice_$corner.lib
read_verilog build/top/synth/1_synth.v
link_design kelvin_sce
read_sdc constraints/kelvin_sce.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slices, by name u_slice0 to u_slice3
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kelvin_slice"} {
        if {![regexp {u_slice(\d)$} [$inst getName] -> index]} {
            error "slice instance [$inst getName] is not named u_sliceN"
        }
        dict set slices $index $inst
    }
}
if {[dict size $slices] != 4} {
    error "expected four kelvin_slice instances, found [dict size $slices]"
}

# outline
# Two slices and their channel across, two rows, the spine and the outer
# bands up the die, inside a margin of one row and four sites.
set margin_x 0.216
set margin_y 0.27
set slice_depth [expr {[$master getHeight] / double($dbu)}]
set width [expr {2 * $slice_width + $channel + 2 * $margin_x}]
set height [expr {2 * ($slice_depth + $outer_band + $margin_y) + $spine_height}]
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($height / 0.54) * 0.54}]
puts [format "outline: slices %.2f x %.2f um, die %.2f x %.2f um, spine %.1f um" $slice_width $slice_depth $width $height $spine_height]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Slices 0 (north-west) and 1 (north-east) face the spine with their
# spine edge down; 2 and 3 below it are mirrored about the spine axis.
set south_y [expr {$margin_y + $outer_band}]
set spine_y [expr {$south_y + $slice_depth}]
set north_y [expr {$spine_y + $spine_height}]
set east_x [expr {$margin_x + $slice_width + $channel}]
set places [dict create \
    0 [list $margin_x $north_y R0] 1 [list $east_x $north_y R0] \
    2 [list $margin_x $south_y MX] 3 [list $east_x $south_y MX]]
dict for {index place} $places {
    lassign $place x y orient
    place_macro -macro_name [[dict get $slices $index] getName] -location [list $x $y] -orientation $orient
    [dict get $slices $index] setPlacementStatus FIRM
}

# pins
# Spread a list of pins evenly over [y1, y2] of the west or east edge,
# alternating over the layers, each pin on its layer's track. On M6 a track
# within strap_clearance of an M6 strap pair is left out: the straps end
# 0.34 um inside the die edge, and pins beside them broke metal spacing.
proc near_m6_strap {y} {
    global m6_strap_offset m6_strap_pitch m6_strap_width m6_strap_spacing strap_clearance margin_y
    return [in_strap_pair $y $margin_y $m6_strap_offset $m6_strap_pitch $m6_strap_width $m6_strap_spacing $strap_clearance]
}
proc side_slots {layer y1 y2} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    lassign [$grid getGridY] origin next
    set pitch [expr {$next - $origin}]
    set first [expr {int(ceil((round($y1 * $dbu) - $origin) / double($pitch)))}]
    set last [expr {int(floor((round($y2 * $dbu) - $origin) / double($pitch)))}]
    set slots {}
    for {set k $first} {$k <= $last} {incr k} {
        set y [expr {($origin + $k * $pitch) / double($dbu)}]
        if {$layer eq "M6" && [near_m6_strap $y]} continue
        lappend slots $y
    }
    return $slots
}
proc place_side {names edge y1 y2 layers} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x [expr {$edge eq "west" ? [$die xMin] / double($dbu) + 0.2 : [$die xMax] / double($dbu) - 0.2}]
    set layer_count [llength $layers]
    for {set l 0} {$l < $layer_count} {incr l} {
        set layer [lindex $layers $l]
        set share {}
        for {set i $l} {$i < [llength $names]} {incr i $layer_count} { lappend share [lindex $names $i] }
        if {![llength $share]} continue
        set slots [side_slots $layer $y1 $y2]
        if {[llength $share] > [llength $slots]} {
            error "[llength $slots] $layer slots for [llength $share] pins on the $edge edge"
        }
        set step [expr {[llength $slots] / double([llength $share])}]
        set pin_width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
        for {set i 0} {$i < [llength $share]} {incr i} {
            set y [lindex $slots [expr {int(($i + 0.5) * $step)}]]
            place_pin -pin_name [lindex $share $i] -layer $layer -location [list $x $y] \
                -pin_size [list 0.4 $pin_width] -force_to_die_boundary
        }
    }
}
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] { lappend group [get_name $port] }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# West end of the spine: clock and reset in the middle, the host port around them.
set spine_low [expr {$spine_y + 1.0}]
set spine_high [expr {$north_y - 1.0}]
set spine_middle [expr {($spine_y + $north_y) / 2.0}]
place_pin -pin_name clk -layer M6 -location [list 0.2 $spine_middle] -pin_size {0.4 0.032} -force_to_die_boundary
place_side [port_names {rst_n}] west [expr {$spine_middle + 0.3}] [expr {$spine_middle + 0.6}] {M4}
set host [port_names {host_*}]
set half [expr {[llength $host] / 2}]
place_side [lrange $host 0 [expr {$half - 1}]] west $spine_low [expr {$spine_middle - 0.5}] $side_pin_layers
place_side [lrange $host $half end] west [expr {$spine_middle + 1.0}] $spine_high $side_pin_layers

# East end: DRAM and register ports, scan and the rest.
place_side [port_names {dram_* csr_* scan_* test_mode}] east $spine_low $spine_high $side_pin_layers

# Media ports straight above (north) or below (south) their slice's pins.
set die [$block getDieArea]
foreach index {0 1 2 3} {
    set slice [dict get $slices $index]
    set edge_y [expr {$index < 2 ? [$die yMax] / double($dbu) - 0.2 : 0.2}]
    foreach iterm [$slice getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match media_* $pin]} continue
        set port "media${index}[string range $pin 5 end]"
        set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
        place_pin -pin_name $port -layer $media_pin_layer -location [list $x $edge_y] -pin_size {0.024 0.4} -force_to_die_boundary
    }
}

# Constant outputs: one tie cell each, beside its port. Synthesis drove the
# 96 media address bits that are always zero, and scan and AXI constants,
# from one TIELO across the die, which read 1.0 ns of slew at the port
# buffers (320 ps allowed).
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
# The new ties stand beside their loads, some of them in the channels without
# rows; they are left unplaced for global placement, as the others are.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

# taps, with the rows cut around the slices
# The sideways halo takes half the channel from each slice, so the channel
# between the two slices of a row has no rows and holds no cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x [expr {$channel / 2 + 0.1}] -halo_width_y $slice_halo

report_design_area
write_db build/top/2_floorplan.odb
