include = "signoff/kelvin_slice.limits.toml"
design = "designs/kelvin_slice.json"

[files]
synth = "build/slice/synth/1_synth.v"
odb = "build/slice/final.odb"
gds = "build/slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[timing.port]]
name = "*"
input_ns = [-0.025, 0.34]
output_ns = [-0.02, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "media_*"
input_ns = [-0.03, 0.50]
output_ns = [-0.03, 0.50]

[[mode]]
name = "func"
sdc = ["constraints/kelvin_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kelvin_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after synthesis by the project's own scan stage"
