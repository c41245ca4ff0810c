# kelvin_sce clocks, variation, crossings and port budgets, shared by both modes

# clocks
set_clock_uncertainty -setup 35 [get_clocks {clk csr_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk csr_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical Liberty view only, so they get 10% both ways.
# They are seen here only when the design is read flat; the slice's own
# views already carry their derate.
set memories [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
if {[llength $memories]} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late 1.10 -cell_delay $memories
}

# port groups
proc ports_of {direction patterns} {
    get_ports -filter "direction == $direction" $patterns
}
set host_inputs [ports_of input host_*]
set host_outputs [ports_of output host_*]
set media_inputs [ports_of input media*]
set media_outputs [ports_of output media*]
set dram_inputs [ports_of input dram_*]
set dram_outputs [ports_of output dram_*]
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $host_inputs $media_inputs $dram_inputs $csr_inputs \
    $core_scan_inputs [get_ports {scan_in[8] rst_n csr_rst_n clk csr_clk}]]
set_load 4 [concat $host_outputs $media_outputs $dram_outputs $csr_outputs $core_scan_outputs [get_ports scan_out[8]]]

# Budgets count from the mean clock arrival at the registers of each clock.
# Minimum delays are zero, so the ports are held against an outside hold of
# zero, after "STA introduction: from setup and hold to timing violations in
# practice", section 3.2.
source /opt/signoff/sdc.tcl
# Read flat, the mean would take in the slices' registers. Flat timing names
# the reference pin that the top's own run took, so that both runs count the
# port budgets from the spine's registers.
if {[info exists ::port_reference_pin]} {
    set outside [list -clock clk -reference_pin [get_pins $::port_reference_pin]]
} else {
    set outside [at_mean_arrival clk]
}
set csr_outside [at_mean_arrival csr_clk]

# host port, west end of the spine
set_input_delay {*}$outside -max 500 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 500 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# media ports, at each slice's outer edge
set_input_delay {*}$outside -max 445 $media_inputs
set_input_delay {*}$outside -min 0 $media_inputs
set_output_delay {*}$outside -max 445 $media_outputs
set_output_delay {*}$outside -min 0 $media_outputs

# DRAM port, east end of the spine
set_input_delay {*}$outside -max 610 $dram_inputs
set_input_delay {*}$outside -min 0 $dram_inputs
set_output_delay {*}$outside -max 610 $dram_outputs
set_output_delay {*}$outside -min 0 $dram_outputs

# Scan pins stand beside the DRAM port at the east end and take its budget.
set_input_delay {*}$outside -max 610 $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max 610 $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# register port and its scan chain, on csr_clk
set_input_delay {*}$csr_outside -max 5000 [concat $csr_inputs [get_ports scan_in[8]]]
set_input_delay {*}$csr_outside -min 0 [concat $csr_inputs [get_ports scan_in[8]]]
set_output_delay {*}$csr_outside -max 5000 [concat $csr_outputs [get_ports scan_out[8]]]
set_output_delay {*}$csr_outside -min 0 [concat $csr_outputs [get_ports scan_out[8]]]

# clock crossings
# csr_clk and clk are asynchronous. The register port crosses with a 4-phase
# handshake: the request and acknowledge go through two-flop synchronizers,
# and the address, data and read data are held stable from request to
# acknowledge and captured straight across. Every crossing path, port paths
# included, is bounded to the register port's 5 ns outside delay plus one core
# period, so data and its request land within one core period of each other,
# inside the synchronizer's two-cycle latency.
set_max_delay 6111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks csr_clk]
# The same bound from the register port into the core.
set_max_delay 6111 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks clk]
# No hold check across the asynchronous clocks, whose bound is the one above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks csr_clk]
# No hold check from the register port into the core, for the same reason.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks clk]

# raw resets
# Zero input delays give the resets' paths a start point for their bounds.
# They count from the clock edge, not from a reference pin: once the tree is
# built, a reference pin would add its insertion delay to bounds that ignore
# clock latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock csr_clk 0 [get_ports csr_rst_n]
# rst_n is asserted asynchronously. It reaches the two flops of its reset
# synchronizer and gates host_req_ready, the DRAM port's valid and ready
# outputs and, through each slice's port_rst_n, media_req_valid. The bound is
# one core period at the far side of each output's outside delay (the media
# ports keep 666 ps from pin to pin), so a gated output falls before the next
# clock edge that the peer, reset by the same pin, would sample.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous core reset, whose bound is the one above.
set_false_path -hold -from [get_ports rst_n]
# csr_rst_n is asserted asynchronously, reaches its own synchronizer and
# gates csr_ack. The bound is one csr_clk period at the far side of the
# register port's 5 ns outside delay.
set_max_delay 10000 -ignore_clock_latency -from [get_ports csr_rst_n]
# No hold check on the asynchronous register-port reset, whose bound is the one above.
set_false_path -hold -from [get_ports csr_rst_n]
