# kelvin_sce floorplan settings

# spine between the two rows of slices, and the least and the most channel
# within a row (um)
set spine_height 55.0
set slice_channel 8.64
set channel_max 10.0

# Band between each slice's outer edge and the die edge, where the media
# ports get their buffers and the M5 wires from the slice pins.
set outer_band 5.4

set slice_halo 1.0
set side_pin_layers {M4 M6}
set media_pin_layer M5

# grid: M5 strap pitch and M6 strap pairs across the die
# The M5 straps keep the slices' own pitch (flow/slice/settings.tcl), and the
# floorplan sets a row's two slices a whole number of M5 pitches apart. The
# M6 pairs are read by the floorplan's side pins.
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set strap_clearance 0.25

# M8 and M9 mesh, power only, one VSS and one VDD strap a pitch
# At about 3 W/mm2 the mesh of 1.6 um straps on a 20 um pitch dropped 4.4% on
# VDD and 7.2% on VSS from the bumps (run 012). Straps just under the deck's
# 2 um width limit on an 8 um pitch give each rail 24% of the layer, three
# times the metal, and the bump pitch of 40 um stays a whole number of pitches.
set mesh_width 1.9
set mesh_spacing 1.1
set mesh_pitch 8.0
set mesh_offset 2.0
