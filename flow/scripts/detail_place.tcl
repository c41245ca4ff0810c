# Detailed placement and the placed timing report

source flow/scripts/kit.tcl
open_level $::env(KELVIN_IN)

# buffer_ports leaves each input buffer at its pin, and the legaliser packed
# those of neighbouring pins into solid blocks: in the trial slice's sign-off
# run, rows of 10 uW buffers along the spine edge and at the channel's west
# end drew up to 160 uW from one 5.4 um rail segment (7.7 mV). In the slice,
# three free sites on each side of an input buffer spread such a block over
# about twice the width. The padding lives only in this session.
if {$::env(KELVIN_LEVEL) eq "slice"} {
    set_placement_padding -instances [get_cells input*] -left 3 -right 3
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage detail_place
write_db $::env(KELVIN_OUT)
write_def [file rootname $::env(KELVIN_OUT)].def
