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
set column 126.0
set depth_floor [expr {$column + $log_gap + 42.0 + 0.54 + 2 * 0.048}]
set width_floor [expr {$depth_floor / ($aspect + $aspect_range)}]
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
put [lindex $ways 0] $margin_x [expr {$memory_y + $tag_height}] MY

set east_x [expr {$width - $margin_x - 16.72}]
for {set i 1} {$i < 4} {incr i} {
    put [lindex $ways $i] $east_x [expr {$memory_y + ($i - 1) * 42.0}] R0
}

# The logs stand in the outer corners above the columns, flush with the
# outer edge, with their pins facing the centre as the columns' do.
set log_y [expr {floor(($depth - $margin_y - 42.0) / 0.048) * 0.048}]
if {$log_y - $memory_y - $column < $log_gap - 0.001} {
    error "the logs leave less than $log_gap um above the columns"
}
put [lindex $logs 0] $margin_x $log_y MY
put [lindex $logs 1] $east_x $log_y R0

# The FIFO stands beside the top of the east column, 8 um clear of the
# column's pins so that they escape behind it.
set fifo_x [expr {$east_x - $fifo_channel - 8.36}]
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
# Spread a group evenly over [x1, x2] of the bottom (spine) or top (outer)
# edge, alternating over the given layers, each pin on its layer's track.
proc place_group {names edge x1 x2 layers} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {($x2 - $x1) / double($count)}]
    # place_pin takes the pin's centre, 0.2 um inside the edge
    set y [expr {$edge eq "bottom" ? [$die yMin] + 0.2 * $dbu : [$die yMax] - 0.2 * $dbu}]
    set i 0
    foreach name $names {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set pitch [lindex [$grid getGridX] 1]
        set origin [lindex [$grid getGridX] 0]
        set pitch [expr {$pitch - $origin}]
        set x [expr {round(($x1 + ($i + 0.5) * $step) * $dbu)}]
        set x [expr {$origin + round(double($x - $origin) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -pin_size {0.024 0.4} -force_to_die_boundary
        incr i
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
place_pin -pin_name clk -layer [lindex $spine_pin_layers end] -location [list $middle 0.2] -pin_size {0.024 0.4} -force_to_die_boundary
set request [port_names {scan_in* scan_out* rst_n req_*}]
set control [port_names {walk_* refill_* free_* cmt_* port_rst_n scan_en test_mode}]
place_group $request $spine_edge [expr {$middle - 48.0}] [expr {$middle - 1.0}] $spine_pin_layers
place_group $control $spine_edge [expr {$middle + 1.0}] [expr {$middle + 48.0}] $spine_pin_layers

# Outer edge: the media group on M5 along the whole edge, over the logs.
place_group [port_names $outer_groups] $outer_edge 1.0 [expr {$width - 1.0}] $outer_pin_layers

# taps and keep-outs
# Rows are cut macro_halo around every memory, which is the memories' keep-out.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db build/slice/2_floorplan.odb
