# kelvin_slice clock, variation and port budgets, shared by both modes

# clock
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical Liberty view only, so they get 10% both ways.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# port groups
set spine_inputs [get_ports {
    scan_in[*]
    req_valid req_write req_line[*] req_tag[*] req_data[*] req_strb[*] req_last
    walk_req_ready walk_rsp_valid walk_rsp_data[*]
    refill_valid refill_block[*]
    free_ready
    cmt_epoch cmt_flush cmt_drain
}]
set reset_input [get_ports rst_n]
set spine_outputs [get_ports {
    scan_out[*]
    req_ready
    walk_req_valid walk_req_op[*] walk_req_line[*] walk_req_index[*] walk_req_data[*]
    refill_ready
    free_valid free_line[*] free_block[*] free_no_block
    cmt_done cmt_draining cmt_idle cmt_log_count[*] cmt_release
}]
set media_inputs [get_ports {media_credit media_done}]
set media_outputs [get_ports {
    media_req_valid media_req_op[*] media_req_addr[*] media_req_src_addr[*]
    media_req_tag[*] media_req_data[*] media_req_strb[*]
}]

# drivers and loads
# Timing views of the slice are written with KELVIN_VIEW_SDC set, because
# write_timing_model would count the driving cell into every arc.
if {![info exists ::env(KELVIN_VIEW_SDC)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $spine_inputs $reset_input $media_inputs [get_ports {clk port_rst_n}]]
}
set_load 4 [concat $spine_outputs $media_outputs]

# Budgets count from the mean clock arrival at the slice's registers. The
# split of the cycle and the min values follow the separate min and max
# boundary delays of "STA introduction: from setup and hold to timing
# violations in practice", section 3.2, with the skew terms taken after
# common path pessimism removal (section 4.2). The numbers are the second set,
# measured on the assembled design.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine edge
# The top's lock-up latches are open while clk is low, so scan_in changes half
# a period later than these budgets assume. They do not cover the scan pins,
# which flat timing checks. Each scan pin has a single scan flop behind it.
set_input_delay {*}$outside -max 435 $spine_inputs
set_input_delay {*}$outside -min 25 $spine_inputs
# rst_n also gates media_req_valid without a register, so that path carries
# both this budget and the media output's, and crosses the slice's whole
# depth. Its own measured arrival (390.7 ps at u_slice0) and a 20 ps reserve
# replace the 435 ps that sum the worst terms of all inputs.
set_input_delay {*}$outside -max 411 $reset_input
set_input_delay {*}$outside -min 25 $reset_input
set_output_delay {*}$outside -max 235 $spine_outputs
set_output_delay {*}$outside -min -60 $spine_outputs

# outer edge: the top's 445 ps media budget plus top-level wire and skew
set_input_delay {*}$outside -max 580 $media_inputs
set_input_delay {*}$outside -min 0 $media_inputs
set_output_delay {*}$outside -max 445 $media_outputs
set_output_delay {*}$outside -min -5 $media_outputs

# raw reset
# A zero input delay gives the reset's paths a start point for the bound. It
# counts from the clock edge, not from a reference pin: once the tree is
# built, a reference pin would add its insertion delay to a bound that
# ignores clock latency.
set_input_delay -clock clk 0 [get_ports port_rst_n]
# port_rst_n is the core reset before its synchronizer and only gates
# media_req_valid, so it is asynchronous to clk. The bound is taken at the
# far side of the media port's 445 ps outside delay and leaves 250 ps from
# pin to pin, so the valid falls at the media port in the cycle in which the
# reset is asserted.
set_max_delay 695 -ignore_clock_latency -from [get_ports port_rst_n] -to [get_ports media_req_valid]
# No hold check on the asynchronous reset, whose bound is the one above.
set_false_path -hold -from [get_ports port_rst_n]
