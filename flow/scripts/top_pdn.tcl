# kelvin_sce power grid: spine rows and straps, M7 down to the slices' M6 pins, M8 and M9 mesh

source flow/scripts/kit.tcl
source flow/top/settings.tcl
read_db build/top/2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and bands: rows, M5 and M6 as in the slice; M7 to M9 over the whole die
# The M9 straps are the pins: the bumps land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand in phase with the slices' own, one core margin further
# in, since the slices' pins and the media ports above them keep clear of
# the slices' straps: the slices' offset (3.0, flow/slice/settings.tcl) plus
# the 0.216 um core margin.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 3.216
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset $m6_strap_offset
# M7 carries almost no signal wire at the top (0.06% of its tracks at global
# route), and each slice draws its current up through the V6 arrays under
# the M7 straps. A pair every 2.7 um, in place of every 10.8 um, took the
# drop at the slices' supply points from 12.3 to 7.3 mV in a trial with
# 50 mW a slice.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 1.0
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the deck's spacing; pdngen's
# default arrays break it above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: the M7 straps drop onto their M6 pins
# The core grid stops at the halo. Along the spine edge and the outer edge
# it is 0.3 um, so that the M5 straps still cross the rail of the row next
# to a slice: with 1 um they stopped short of the spine's top row, whose VSS
# rail was then fed through one via stack and dropped 6.9%.
define_pdn_grid -name slices -macro -cells kelvin_slice -halo {1 0.3 1 0.3} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

source flow/scripts/top_regions.tcl

write_db build/top/3_pdn.odb
