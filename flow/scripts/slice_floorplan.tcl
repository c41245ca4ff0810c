# kelvin_slice floorplan: outline, memories, keep-outs, pins, taps

source flow/scripts/kit.tcl
source flow/slice/settings.tcl
read_kit_lefs
read_kit_liberty
read_verilog build/slice/synth/1_synth.v
link_design kelvin_slice
read_sdc constraints/kelvin_slice.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro inventory
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc macros_of {master_name {pattern *}} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set tags [macros_of fakeram_256x128]
set fifo [macros_of fakeregfile_128x64]
set logs [macros_of fakeram_256x64 *log*]
set ways {}
foreach inst [macros_of fakeram_256x64] {
    if {$inst ni $logs} { lappend ways $inst }
}
if {[llength $tags] != 1 || [llength $fifo] != 1 || [llength $logs] != 2 || [llength $ways] != 4} {
    error "expected 1 tag, 1 FIFO, 2 log and 4 data memories, found [llength $tags], [llength $fifo], [llength $logs], [llength $ways]"
}

# cell area from the synthesis report
set report [open build/slice/synth/synth_stat.txt]
set text [read $report]
close $report
if {![regexp {Chip area for top module '\\kelvin_slice': ([0-9.]+)} $text -> chip_area]} {
    error "no top-module area in build/slice/synth/synth_stat.txt"
}
set macro_liberty_area 0.0
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_liberty_area [expr {$macro_liberty_area + [get_property [lindex [get_lib_cells */[$master getName]] 0] area]}]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area [expr {$chip_area - $macro_liberty_area}]

# Scan turns every DFFHQNx1 into an SDFHx1, and repair adds about a tenth.
set flops [llength [get_cells -hierarchical -filter "ref_name =~ DFFHQN*"]]
set scan_growth [expr {$flops * ([get_property [get_lib_cells */SDFHx1_ASAP7_75t_L] area] - [get_property [get_lib_cells */DFFHQNx1_ASAP7_75t_L] area])}]
set placed_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $repair_growth)}]

# outline
set core_area [expr {($placed_cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]

# The memories set a floor on the depth: a 126 um column with an upright
# log above it, each flush with its edge. The logs stand upright because the
# fakeram pins are single M4 squares inside the M4 obstruction, which the
# router can leave only along M4; turned, every pin faces the wrong way
# (DRT-0073). The width then follows at the upper end of the aspect's range.
# Stacked memories stand stack_gap apart, so that the end pins of one and
# the edge of the next keep the M4 spacing (three markers with none).
set column [expr {126.0 + 2 * $stack_gap}]
set depth_floor [expr {$column + $log_gap + 42.0 + 0.54 + 2 * 0.048}]
set width_floor [expr {ceil($depth_floor / 0.54) * 0.54 / ($aspect + $aspect_range)}]
set width [expr {max($width, $width_floor)}]

# Width on 0.432 um (sites and M5 tracks), depth on an even number of rows.
set width [expr {ceil($width / 0.432) * 0.432}]
set depth [expr {ceil(max($width * $aspect, $depth_floor) / 0.54) * 0.54}]
puts [format "outline: cells %.1f um2 (+%.1f scan, +%.0f%% repair), macros %.1f um2, die %.1f x %.1f um, planned utilization %.1f%%" \
    $cell_area $scan_growth [expr {100 * $repair_growth}] $macro_area $width $depth \
    [expr {100 * ($placed_cell_area + $macro_area) / ($width * $depth)}]]

# The core sits one row inside the die at the spine and outer edges, so that
# the edge rails and their vias lie wholly inside the block.
set margin_x 0.216
set margin_y 0.27
initialize_floorplan -die_area [list 0 0 $width $depth] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$depth - $margin_y}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# memories
# North slice, spine edge at y = 0. The west column (tags, way 0) is
# mirrored so that its pins face the centre; the east column faces it.
proc put {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
set tag [lindex $tags 0]
set tag_height [expr {[[$tag getMaster] getHeight] / double($dbu)}]
# The memories' pins are M4 squares on a 0.048 um pitch, one on every M4
# track in front of the memory. Each memory stands on the M4 track grid, so
# that every pin leaves straight along its own track; 0.018 um off the grid,
# the pins of the east column found no path out (DRT-0255).
set memory_y [expr {ceil($margin_y / 0.048) * 0.048}]
put $tag $margin_x $memory_y MY
put [lindex $ways 0] $margin_x [expr {$memory_y + $tag_height + $stack_gap}] MY

set east_x [expr {$width - $margin_x - 16.72}]
for {set i 1} {$i < 4} {incr i} {
    put [lindex $ways $i] $east_x [expr {$memory_y + ($i - 1) * (42.0 + $stack_gap)}] R0
}

# The logs stand in the outer corners above the columns, flush with the
# outer edge, with their pins facing the centre as the columns' do.
set log_y [expr {floor(($depth - $margin_y - 42.0) / 0.048) * 0.048}]
if {$log_y - $memory_y - $column < $log_gap - 0.001} {
    error "the logs leave less than $log_gap um above the columns"
}
put [lindex $logs 0] $margin_x $log_y MY
put [lindex $logs 1] $east_x $log_y R0

# The FIFO stands beside the top of the east column, at least 8 um clear of
# the column's pins so that they escape behind it, and as far east as leaves
# two whole M5 strap pairs on it: its supply enters only where the pairs
# cross its M4 rails. With one pair (grid offset 3.0, FIFO at 86.8 um) its
# drop rose from 4.0 to 6.3 mV in an estimate on the placed slice.
set fifo_width [expr {[[[lindex $fifo 0] getMaster] getWidth] / double($dbu)}]
set fifo_x [expr {$east_x - $fifo_channel - $fifo_width}]
set pair_span [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set first_pair [expr {$margin_x + $m5_strap_offset - $m5_strap_width / 2.0}]
set k [expr {int(floor(($fifo_x + $fifo_width - 0.1 - $pair_span - $first_pair) / $m5_strap_pitch)) - 1}]
set fifo_x [expr {min($fifo_x, $first_pair + $k * $m5_strap_pitch - 0.1)}]
set column_top [expr {$memory_y + $column}]
set fifo_y [expr {$column_top - 33.6}]
put [lindex $fifo 0] $fifo_x $fifo_y R0

# channels
# Soft blockages keep the placer's cells out of the channels between
# memories, which carry the memories' pin wiring; buffers may still go there.
proc soft_blockage {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}
soft_blockage $fifo_x [expr {$fifo_y - 2}] $east_x $column_top

# pins
# Each pin stands on a slot: a track of its layer, a whole number of steps
# from the edge, clear of the M5 strap pairs of the grid by strap_clearance,
# so that the edge rail's via stacks to the straps have room beside the
# pins. An M3 pin is left only downwards through the memories' M1 to M4
# obstruction, so M3 slots lie in the channel between the memory columns;
# M5 passes over the memories, so M5 slots run along the whole edge. In the
# first layout an M3 pin in front of the east column was reached only by a
# wire along the edge strip, and the top found no access point to it
# (DRT-0073).
proc track_slots {layer x1 x2 step} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set origin [lindex [$grid getGridX] 0]
    set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
    set stride [expr {max(1, round($step * $dbu / double($pitch)))}]
    set first [expr {int(ceil(($x1 * $dbu - $origin) / double($pitch)))}]
    set slots {}
    for {set k $first} {$origin + $k * $pitch <= $x2 * $dbu} {incr k $stride} {
        set x [expr {($origin + $k * $pitch) / double($dbu)}]
        if {![near_strap $x]} { lappend slots [list $x $layer] }
    }
    return $slots
}
proc near_strap {x} {
    global m5_strap_offset m5_strap_pitch m5_strap_width m5_strap_spacing strap_clearance margin_x
    return [in_strap_pair $x $margin_x $m5_strap_offset $m5_strap_pitch $m5_strap_width $m5_strap_spacing $strap_clearance]
}
# Merge the slots of the layers, west to east, and give the names of a
# group slots spread evenly over them, in order.
proc edge_slots {ranges} {
    set slots {}
    foreach {layer x1 x2 step} $ranges { lappend slots {*}[track_slots $layer $x1 $x2 $step] }
    return [lsort -real -index 0 $slots]
}
# A pin is drawn at its layer's wire width: M3 pins drawn at M5's 24 nm met
# the top's 18 nm M3 wires with a Rect Only marker at every joint.
proc layer_width {name} {
    set width [[[ord::get_db_tech] findLayer $name] getWidth]
    return [expr {$width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc place_on_slots {names slots edge} {
    set count [llength $names]
    if {$count > [llength $slots]} { error "[llength $slots] pin slots for $count pins on the $edge edge" }
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    # place_pin takes the pin's centre, 0.2 um inside the edge
    set y [expr {$edge eq "bottom" ? [$die yMin] / double($dbu) + 0.2 : [$die yMax] / double($dbu) - 0.2}]
    set step [expr {[llength $slots] / double($count)}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] x layer
        place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] -pin_size [list [layer_width $layer] 0.4] -force_to_die_boundary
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

# Spine edge, west to east: scan, request group, clk in the middle, then the
# walker, refill, drain and commit groups that run east to the table walker.
set middle [expr {$width / 2.0}]
set channel_x1 [expr {$margin_x + 16.72 + $macro_halo}]
set channel_x2 [expr {$east_x - $macro_halo}]
set clk_slot [lindex [edge_slots [list M5 [expr {$middle - 0.5}] [expr {$middle + 0.5}] $pin_step]] 0]
place_pin -pin_name clk -layer M5 -location [list [lindex $clk_slot 0] 0.2] -pin_size [list [layer_width M5] 0.4] -force_to_die_boundary
set request [port_names {scan_in* scan_out* rst_n req_*}]
set control [port_names {walk_* refill_* free_* cmt_* port_rst_n scan_en test_mode}]
set west_end [expr {[lindex $clk_slot 0] - $pin_step}]
set east_start [expr {[lindex $clk_slot 0] + $pin_step}]
place_on_slots $request [edge_slots [list M3 $channel_x1 $west_end $pin_step M5 1.0 $west_end $pin_step]] $spine_edge
place_on_slots $control [edge_slots [list M3 $east_start $channel_x2 $pin_step M5 $east_start [expr {$width - 1.0}] $pin_step]] $spine_edge

# Outer edge: the media group on M5 along the whole edge, over the logs.
place_on_slots [port_names $outer_groups] [edge_slots [list M5 1.0 [expr {$width - 1.0}] $pin_step]] $outer_edge

# taps and keep-outs
# Rows are cut macro_halo around every memory, which is the memories' keep-out.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db build/slice/2_floorplan.odb
