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

# second budget set (doc/budgets.rst): spine inputs 435 ps, rst_n 411 ps,
# spine outputs 235 ps (min -60 ps, held under the media outputs' -5 ps)
[[timing.port]]
name = "*"
input_ns = [0.025, 0.411]
output_ns = [-0.005, 0.235]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "media_*"
input_ns = [0.0, 0.58]
output_ns = [-0.005, 0.445]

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

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; the port stays so that every slice takes the same scan and test wiring from the spine"

[[allow]]
what = "constant_output"
names = ["media_req_addr[0]", "media_req_addr[1]", "media_req_addr[2]", "media_req_addr[3]", "media_req_addr[4]", "media_req_addr[5]",
         "media_req_addr[34]", "media_req_addr[35]", "media_req_addr[36]", "media_req_addr[37]", "media_req_addr[38]", "media_req_addr[39]",
         "media_req_src_addr[0]", "media_req_src_addr[1]", "media_req_src_addr[2]", "media_req_src_addr[3]", "media_req_src_addr[4]", "media_req_src_addr[5]",
         "media_req_src_addr[34]", "media_req_src_addr[35]", "media_req_src_addr[36]", "media_req_src_addr[37]", "media_req_src_addr[38]", "media_req_src_addr[39]"]
reason = "a media address is {6'b0, block, 6'b0} on the 40-bit port: a 64-byte block of 2^28 per channel, so the low six and the top six bits are zero"
