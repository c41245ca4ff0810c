# kelvin_slice floorplan settings, read by the flow and by scripts/check_floorplan.py

set utilization 0.53
set aspect 1.4
set aspect_range 0.02
set repair_growth 0.10

# keep-outs (um)
set macro_halo 2.0
set fifo_channel 8.0
set log_gap 0.384
set stack_gap 0.288

# pins: spine edge at the bottom, outer edge at the top
set spine_edge bottom
set spine_pin_layers {M3 M5}
set outer_edge top
set outer_pin_layers {M5}
set outer_groups {media_*}
# pin slots: every third M5 track, every fourth M3 track, clear of the M5
# straps
set pin_step 0.144
set strap_clearance 0.25

# grid: M5 strap pairs (VSS then VDD), read by the floorplan's pin slots
# An offset of 3.0 puts a pair 0.42 um inside each end of the channel
# between the memory columns (west halo edge 18.94 um, east 101.16 um).
# At 0.3 the rows there began 3.1 um short of the first pair and were fed
# from one side only; a block of port input buffers at the west end read
# 8.5 mV (1.22%) in the trial slice's sign-off run.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 3.0

# routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}
