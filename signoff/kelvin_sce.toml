include = "signoff/kelvin_sce.limits.toml"
design = "designs/kelvin_sce.json"
patience = 3

[vars]
stage = "final"

[files]
synth = "build/top/synth/1_synth.v"
odb = "build/top/$stage.odb"
gds = "build/top/final.gds"

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "media*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "dram_*"
modes = ["shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["csr_req", "csr_ack", "csr_write", "csr_addr", "csr_wdata", "csr_rdata"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# core chains on clk, and the register port's chain on csr_clk
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "kelvin_slice"
lef = "build/slice/views/kelvin_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/views/kelvin_slice_SS.lib", typical = "build/slice/views/kelvin_slice_TT.lib", fast = "build/slice/views/kelvin_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/kelvin_sce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kelvin_sce.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "kelvin_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are stitched after synthesis by the project's own scan stage; the RTL ties the slices' scan inputs low, and in functional mode they reach only scan inputs of registers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, one where each core chain passes into a slice"

[power]
# Bump sites on the M9 straps, 40 um apart on each rail and staggered between the rails.
sources.VDD = [["M9", 5.416, 20.0], ["M9", 5.416, 60.0], ["M9", 5.416, 100.0], ["M9", 5.416, 140.0], ["M9", 5.416, 180.0], ["M9", 5.416, 220.0], ["M9", 5.416, 260.0], ["M9", 5.416, 300.0], ["M9", 5.416, 340.0], ["M9", 5.416, 380.0], ["M9", 45.416, 20.0], ["M9", 45.416, 60.0], ["M9", 45.416, 100.0], ["M9", 45.416, 140.0], ["M9", 45.416, 180.0], ["M9", 45.416, 220.0], ["M9", 45.416, 260.0], ["M9", 45.416, 300.0], ["M9", 45.416, 340.0], ["M9", 45.416, 380.0], ["M9", 85.416, 20.0], ["M9", 85.416, 60.0], ["M9", 85.416, 100.0], ["M9", 85.416, 140.0], ["M9", 85.416, 180.0], ["M9", 85.416, 220.0], ["M9", 85.416, 260.0], ["M9", 85.416, 300.0], ["M9", 85.416, 340.0], ["M9", 85.416, 380.0], ["M9", 125.416, 20.0], ["M9", 125.416, 60.0], ["M9", 125.416, 100.0], ["M9", 125.416, 140.0], ["M9", 125.416, 180.0], ["M9", 125.416, 220.0], ["M9", 125.416, 260.0], ["M9", 125.416, 300.0], ["M9", 125.416, 340.0], ["M9", 125.416, 380.0], ["M9", 165.416, 20.0], ["M9", 165.416, 60.0], ["M9", 165.416, 100.0], ["M9", 165.416, 140.0], ["M9", 165.416, 180.0], ["M9", 165.416, 220.0], ["M9", 165.416, 260.0], ["M9", 165.416, 300.0], ["M9", 165.416, 340.0], ["M9", 165.416, 380.0], ["M9", 205.416, 20.0], ["M9", 205.416, 60.0], ["M9", 205.416, 100.0], ["M9", 205.416, 140.0], ["M9", 205.416, 180.0], ["M9", 205.416, 220.0], ["M9", 205.416, 260.0], ["M9", 205.416, 300.0], ["M9", 205.416, 340.0], ["M9", 205.416, 380.0], ["M9", 245.416, 20.0], ["M9", 245.416, 60.0], ["M9", 245.416, 100.0], ["M9", 245.416, 140.0], ["M9", 245.416, 180.0], ["M9", 245.416, 220.0], ["M9", 245.416, 260.0], ["M9", 245.416, 300.0], ["M9", 245.416, 340.0], ["M9", 245.416, 380.0]]
sources.VSS = [["M9", 22.216, 40.0], ["M9", 22.216, 80.0], ["M9", 22.216, 120.0], ["M9", 22.216, 160.0], ["M9", 22.216, 200.0], ["M9", 22.216, 240.0], ["M9", 22.216, 280.0], ["M9", 22.216, 320.0], ["M9", 22.216, 360.0], ["M9", 62.216, 40.0], ["M9", 62.216, 80.0], ["M9", 62.216, 120.0], ["M9", 62.216, 160.0], ["M9", 62.216, 200.0], ["M9", 62.216, 240.0], ["M9", 62.216, 280.0], ["M9", 62.216, 320.0], ["M9", 62.216, 360.0], ["M9", 102.216, 40.0], ["M9", 102.216, 80.0], ["M9", 102.216, 120.0], ["M9", 102.216, 160.0], ["M9", 102.216, 200.0], ["M9", 102.216, 240.0], ["M9", 102.216, 280.0], ["M9", 102.216, 320.0], ["M9", 102.216, 360.0], ["M9", 142.216, 40.0], ["M9", 142.216, 80.0], ["M9", 142.216, 120.0], ["M9", 142.216, 160.0], ["M9", 142.216, 200.0], ["M9", 142.216, 240.0], ["M9", 142.216, 280.0], ["M9", 142.216, 320.0], ["M9", 142.216, 360.0], ["M9", 182.216, 40.0], ["M9", 182.216, 80.0], ["M9", 182.216, 120.0], ["M9", 182.216, 160.0], ["M9", 182.216, 200.0], ["M9", 182.216, 240.0], ["M9", 182.216, 280.0], ["M9", 182.216, 320.0], ["M9", 182.216, 360.0], ["M9", 222.216, 40.0], ["M9", 222.216, 80.0], ["M9", 222.216, 120.0], ["M9", 222.216, 160.0], ["M9", 222.216, 200.0], ["M9", 222.216, 240.0], ["M9", 222.216, 280.0], ["M9", 222.216, 320.0], ["M9", 222.216, 360.0]]

[[allow]]
what = "constant_output"
names = ["dram_awlen[0]", "dram_awlen[1]", "dram_awlen[2]", "dram_awlen[3]", "dram_awlen[4]", "dram_awlen[5]",
         "dram_awlen[6]", "dram_awlen[7]", "dram_awsize[0]", "dram_awsize[1]", "dram_awsize[2]", "dram_awburst[0]",
         "dram_awburst[1]", "dram_arlen[0]", "dram_arlen[1]", "dram_arlen[2]", "dram_arlen[3]", "dram_arlen[4]",
         "dram_arlen[5]", "dram_arlen[6]", "dram_arlen[7]", "dram_arsize[0]", "dram_arsize[1]", "dram_arsize[2]",
         "dram_arburst[0]", "dram_arburst[1]", "dram_wstrb[0]", "dram_wstrb[1]", "dram_wstrb[2]", "dram_wstrb[3]",
         "dram_wstrb[4]", "dram_wstrb[5]", "dram_wstrb[6]", "dram_wstrb[7]", "dram_wlast"]
reason = "every DRAM transfer is a single 64-bit beat of incrementing burst type with all byte lanes written"

[[allow]]
what = "constant_output"
names = ["media0_req_addr[0]", "media0_req_addr[1]", "media0_req_addr[2]", "media0_req_addr[3]",
         "media0_req_addr[4]", "media0_req_addr[5]", "media0_req_addr[34]", "media0_req_addr[35]",
         "media0_req_addr[36]", "media0_req_addr[37]", "media0_req_addr[38]", "media0_req_addr[39]",
         "media0_req_src_addr[0]", "media0_req_src_addr[1]", "media0_req_src_addr[2]", "media0_req_src_addr[3]",
         "media0_req_src_addr[4]", "media0_req_src_addr[5]", "media0_req_src_addr[34]", "media0_req_src_addr[35]",
         "media0_req_src_addr[36]", "media0_req_src_addr[37]", "media0_req_src_addr[38]", "media0_req_src_addr[39]",
         "media1_req_addr[0]", "media1_req_addr[1]", "media1_req_addr[2]", "media1_req_addr[3]",
         "media1_req_addr[4]", "media1_req_addr[5]", "media1_req_addr[34]", "media1_req_addr[35]",
         "media1_req_addr[36]", "media1_req_addr[37]", "media1_req_addr[38]", "media1_req_addr[39]",
         "media1_req_src_addr[0]", "media1_req_src_addr[1]", "media1_req_src_addr[2]", "media1_req_src_addr[3]",
         "media1_req_src_addr[4]", "media1_req_src_addr[5]", "media1_req_src_addr[34]", "media1_req_src_addr[35]",
         "media1_req_src_addr[36]", "media1_req_src_addr[37]", "media1_req_src_addr[38]", "media1_req_src_addr[39]",
         "media2_req_addr[0]", "media2_req_addr[1]", "media2_req_addr[2]", "media2_req_addr[3]",
         "media2_req_addr[4]", "media2_req_addr[5]", "media2_req_addr[34]", "media2_req_addr[35]",
         "media2_req_addr[36]", "media2_req_addr[37]", "media2_req_addr[38]", "media2_req_addr[39]",
         "media2_req_src_addr[0]", "media2_req_src_addr[1]", "media2_req_src_addr[2]", "media2_req_src_addr[3]",
         "media2_req_src_addr[4]", "media2_req_src_addr[5]", "media2_req_src_addr[34]", "media2_req_src_addr[35]",
         "media2_req_src_addr[36]", "media2_req_src_addr[37]", "media2_req_src_addr[38]", "media2_req_src_addr[39]",
         "media3_req_addr[0]", "media3_req_addr[1]", "media3_req_addr[2]", "media3_req_addr[3]",
         "media3_req_addr[4]", "media3_req_addr[5]", "media3_req_addr[34]", "media3_req_addr[35]",
         "media3_req_addr[36]", "media3_req_addr[37]", "media3_req_addr[38]", "media3_req_addr[39]",
         "media3_req_src_addr[0]", "media3_req_src_addr[1]", "media3_req_src_addr[2]", "media3_req_src_addr[3]",
         "media3_req_src_addr[4]", "media3_req_src_addr[5]", "media3_req_src_addr[34]", "media3_req_src_addr[35]",
         "media3_req_src_addr[36]", "media3_req_src_addr[37]", "media3_req_src_addr[38]", "media3_req_src_addr[39]"]
reason = "a media address is {6'b0, block, 6'b0} on the 40-bit port, so the low six and the top six bits are zero"

[[allow]]
what = "unread_input"
names = ["dram_bid[0]", "dram_bid[1]", "dram_bid[2]", "dram_rid[0]", "dram_rid[1]", "dram_rid[2]", "dram_rlast"]
reason = "the table walker keeps one transaction in flight and every read is one beat, so the response IDs and rlast carry nothing it needs"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.request_held"]
to = ["u_csr_port.u_request_sync.sync_stage1"]
modes = ["func"]
reason = "the register port's request, registered on csr_clk, enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.core_ack"]
modes = ["func"]
reason = "the core's acknowledge returns to csr_clk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["csr_addr", "csr_write", "csr_wdata"]
modes = ["func"]
reason = "address, write flag and data are held from request to acknowledge and captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.core_rdata"]
to = ["u_csr_port.csr_rdata"]
modes = ["func"]
reason = "read data is held by the core until the acknowledge and captured once the synchronized acknowledge is seen"

# raw resets
[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously through the AND at its synchronizer's output and released two edges after it rises; the assertion path is bounded by set_max_delay"
