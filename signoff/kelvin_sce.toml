include = "signoff/kelvin_sce.limits.toml"
design = "designs/kelvin_sce.json"
patience = 3

[files]
synth = "build/top/synth/1_synth.v"
odb = "build/top/final.odb"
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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are stitched after synthesis by the project's own scan stage"
