# Settings that release 1.1's top (kelvin_sce.toml) and release 1.2's ECO'd top (kelvin_sce_eco.toml) share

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
# The fast corner reads the early view, whose clock-to-output tables hold the
# slice's shortest paths: the view as written holds the longest paths only,
# one table an arc, and read hold at the slice outputs 4 to 15 ps too high
# (flow/scripts/slice_early_view.tcl). Setup at FF is then read from the
# shortest paths as well; it binds at SS.
lib = { slow = "build/slice/views/kelvin_slice_SS.lib", typical = "build/slice/views/kelvin_slice_TT.lib", fast = "build/slice/views/kelvin_slice_FF_early.lib" }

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
# 16 um bump pads on a 40 um pitch for each rail, five feed points a pad, written by scripts/bump_sources --width 250.13 --height 406.62
sources.VDD = [["M9", 14.166, 12.000], ["M9", 14.166, 16.000], ["M9", 14.166, 20.000], ["M9", 14.166, 24.000], ["M9", 14.166, 28.000], ["M9", 14.166, 52.000], ["M9", 14.166, 56.000], ["M9", 14.166, 60.000], ["M9", 14.166, 64.000], ["M9", 14.166, 68.000], ["M9", 14.166, 92.000], ["M9", 14.166, 96.000], ["M9", 14.166, 100.000], ["M9", 14.166, 104.000], ["M9", 14.166, 108.000], ["M9", 14.166, 132.000], ["M9", 14.166, 136.000], ["M9", 14.166, 140.000], ["M9", 14.166, 144.000], ["M9", 14.166, 148.000], ["M9", 14.166, 172.000], ["M9", 14.166, 176.000], ["M9", 14.166, 180.000], ["M9", 14.166, 184.000], ["M9", 14.166, 188.000], ["M9", 14.166, 212.000], ["M9", 14.166, 216.000], ["M9", 14.166, 220.000], ["M9", 14.166, 224.000], ["M9", 14.166, 228.000], ["M9", 14.166, 252.000], ["M9", 14.166, 256.000], ["M9", 14.166, 260.000], ["M9", 14.166, 264.000], ["M9", 14.166, 268.000], ["M9", 14.166, 292.000], ["M9", 14.166, 296.000], ["M9", 14.166, 300.000], ["M9", 14.166, 304.000], ["M9", 14.166, 308.000], ["M9", 14.166, 332.000], ["M9", 14.166, 336.000], ["M9", 14.166, 340.000], ["M9", 14.166, 344.000], ["M9", 14.166, 348.000], ["M9", 14.166, 372.000], ["M9", 14.166, 376.000], ["M9", 14.166, 380.000], ["M9", 14.166, 384.000], ["M9", 14.166, 388.000], ["M9", 54.166, 12.000], ["M9", 54.166, 16.000], ["M9", 54.166, 20.000], ["M9", 54.166, 24.000], ["M9", 54.166, 28.000], ["M9", 54.166, 52.000], ["M9", 54.166, 56.000], ["M9", 54.166, 60.000], ["M9", 54.166, 64.000], ["M9", 54.166, 68.000], ["M9", 54.166, 92.000], ["M9", 54.166, 96.000], ["M9", 54.166, 100.000], ["M9", 54.166, 104.000], ["M9", 54.166, 108.000], ["M9", 54.166, 132.000], ["M9", 54.166, 136.000], ["M9", 54.166, 140.000], ["M9", 54.166, 144.000], ["M9", 54.166, 148.000], ["M9", 54.166, 172.000], ["M9", 54.166, 176.000], ["M9", 54.166, 180.000], ["M9", 54.166, 184.000], ["M9", 54.166, 188.000], ["M9", 54.166, 212.000], ["M9", 54.166, 216.000], ["M9", 54.166, 220.000], ["M9", 54.166, 224.000], ["M9", 54.166, 228.000], ["M9", 54.166, 252.000], ["M9", 54.166, 256.000], ["M9", 54.166, 260.000], ["M9", 54.166, 264.000], ["M9", 54.166, 268.000], ["M9", 54.166, 292.000], ["M9", 54.166, 296.000], ["M9", 54.166, 300.000], ["M9", 54.166, 304.000], ["M9", 54.166, 308.000], ["M9", 54.166, 332.000], ["M9", 54.166, 336.000], ["M9", 54.166, 340.000], ["M9", 54.166, 344.000], ["M9", 54.166, 348.000], ["M9", 54.166, 372.000], ["M9", 54.166, 376.000], ["M9", 54.166, 380.000], ["M9", 54.166, 384.000], ["M9", 54.166, 388.000], ["M9", 94.166, 12.000], ["M9", 94.166, 16.000], ["M9", 94.166, 20.000], ["M9", 94.166, 24.000], ["M9", 94.166, 28.000], ["M9", 94.166, 52.000], ["M9", 94.166, 56.000], ["M9", 94.166, 60.000], ["M9", 94.166, 64.000], ["M9", 94.166, 68.000], ["M9", 94.166, 92.000], ["M9", 94.166, 96.000], ["M9", 94.166, 100.000], ["M9", 94.166, 104.000], ["M9", 94.166, 108.000], ["M9", 94.166, 132.000], ["M9", 94.166, 136.000], ["M9", 94.166, 140.000], ["M9", 94.166, 144.000], ["M9", 94.166, 148.000], ["M9", 94.166, 172.000], ["M9", 94.166, 176.000], ["M9", 94.166, 180.000], ["M9", 94.166, 184.000], ["M9", 94.166, 188.000], ["M9", 94.166, 212.000], ["M9", 94.166, 216.000], ["M9", 94.166, 220.000], ["M9", 94.166, 224.000], ["M9", 94.166, 228.000], ["M9", 94.166, 252.000], ["M9", 94.166, 256.000], ["M9", 94.166, 260.000], ["M9", 94.166, 264.000], ["M9", 94.166, 268.000], ["M9", 94.166, 292.000], ["M9", 94.166, 296.000], ["M9", 94.166, 300.000], ["M9", 94.166, 304.000], ["M9", 94.166, 308.000], ["M9", 94.166, 332.000], ["M9", 94.166, 336.000], ["M9", 94.166, 340.000], ["M9", 94.166, 344.000], ["M9", 94.166, 348.000], ["M9", 94.166, 372.000], ["M9", 94.166, 376.000], ["M9", 94.166, 380.000], ["M9", 94.166, 384.000], ["M9", 94.166, 388.000], ["M9", 134.166, 12.000], ["M9", 134.166, 16.000], ["M9", 134.166, 20.000], ["M9", 134.166, 24.000], ["M9", 134.166, 28.000], ["M9", 134.166, 52.000], ["M9", 134.166, 56.000], ["M9", 134.166, 60.000], ["M9", 134.166, 64.000], ["M9", 134.166, 68.000], ["M9", 134.166, 92.000], ["M9", 134.166, 96.000], ["M9", 134.166, 100.000], ["M9", 134.166, 104.000], ["M9", 134.166, 108.000], ["M9", 134.166, 132.000], ["M9", 134.166, 136.000], ["M9", 134.166, 140.000], ["M9", 134.166, 144.000], ["M9", 134.166, 148.000], ["M9", 134.166, 172.000], ["M9", 134.166, 176.000], ["M9", 134.166, 180.000], ["M9", 134.166, 184.000], ["M9", 134.166, 188.000], ["M9", 134.166, 212.000], ["M9", 134.166, 216.000], ["M9", 134.166, 220.000], ["M9", 134.166, 224.000], ["M9", 134.166, 228.000], ["M9", 134.166, 252.000], ["M9", 134.166, 256.000], ["M9", 134.166, 260.000], ["M9", 134.166, 264.000], ["M9", 134.166, 268.000], ["M9", 134.166, 292.000], ["M9", 134.166, 296.000], ["M9", 134.166, 300.000], ["M9", 134.166, 304.000], ["M9", 134.166, 308.000], ["M9", 134.166, 332.000], ["M9", 134.166, 336.000], ["M9", 134.166, 340.000], ["M9", 134.166, 344.000], ["M9", 134.166, 348.000], ["M9", 134.166, 372.000], ["M9", 134.166, 376.000], ["M9", 134.166, 380.000], ["M9", 134.166, 384.000], ["M9", 134.166, 388.000], ["M9", 174.166, 12.000], ["M9", 174.166, 16.000], ["M9", 174.166, 20.000], ["M9", 174.166, 24.000], ["M9", 174.166, 28.000], ["M9", 174.166, 52.000], ["M9", 174.166, 56.000], ["M9", 174.166, 60.000], ["M9", 174.166, 64.000], ["M9", 174.166, 68.000], ["M9", 174.166, 92.000], ["M9", 174.166, 96.000], ["M9", 174.166, 100.000], ["M9", 174.166, 104.000], ["M9", 174.166, 108.000], ["M9", 174.166, 132.000], ["M9", 174.166, 136.000], ["M9", 174.166, 140.000], ["M9", 174.166, 144.000], ["M9", 174.166, 148.000], ["M9", 174.166, 172.000], ["M9", 174.166, 176.000], ["M9", 174.166, 180.000], ["M9", 174.166, 184.000], ["M9", 174.166, 188.000], ["M9", 174.166, 212.000], ["M9", 174.166, 216.000], ["M9", 174.166, 220.000], ["M9", 174.166, 224.000], ["M9", 174.166, 228.000], ["M9", 174.166, 252.000], ["M9", 174.166, 256.000], ["M9", 174.166, 260.000], ["M9", 174.166, 264.000], ["M9", 174.166, 268.000], ["M9", 174.166, 292.000], ["M9", 174.166, 296.000], ["M9", 174.166, 300.000], ["M9", 174.166, 304.000], ["M9", 174.166, 308.000], ["M9", 174.166, 332.000], ["M9", 174.166, 336.000], ["M9", 174.166, 340.000], ["M9", 174.166, 344.000], ["M9", 174.166, 348.000], ["M9", 174.166, 372.000], ["M9", 174.166, 376.000], ["M9", 174.166, 380.000], ["M9", 174.166, 384.000], ["M9", 174.166, 388.000], ["M9", 214.166, 12.000], ["M9", 214.166, 16.000], ["M9", 214.166, 20.000], ["M9", 214.166, 24.000], ["M9", 214.166, 28.000], ["M9", 214.166, 52.000], ["M9", 214.166, 56.000], ["M9", 214.166, 60.000], ["M9", 214.166, 64.000], ["M9", 214.166, 68.000], ["M9", 214.166, 92.000], ["M9", 214.166, 96.000], ["M9", 214.166, 100.000], ["M9", 214.166, 104.000], ["M9", 214.166, 108.000], ["M9", 214.166, 132.000], ["M9", 214.166, 136.000], ["M9", 214.166, 140.000], ["M9", 214.166, 144.000], ["M9", 214.166, 148.000], ["M9", 214.166, 172.000], ["M9", 214.166, 176.000], ["M9", 214.166, 180.000], ["M9", 214.166, 184.000], ["M9", 214.166, 188.000], ["M9", 214.166, 212.000], ["M9", 214.166, 216.000], ["M9", 214.166, 220.000], ["M9", 214.166, 224.000], ["M9", 214.166, 228.000], ["M9", 214.166, 252.000], ["M9", 214.166, 256.000], ["M9", 214.166, 260.000], ["M9", 214.166, 264.000], ["M9", 214.166, 268.000], ["M9", 214.166, 292.000], ["M9", 214.166, 296.000], ["M9", 214.166, 300.000], ["M9", 214.166, 304.000], ["M9", 214.166, 308.000], ["M9", 214.166, 332.000], ["M9", 214.166, 336.000], ["M9", 214.166, 340.000], ["M9", 214.166, 344.000], ["M9", 214.166, 348.000], ["M9", 214.166, 372.000], ["M9", 214.166, 376.000], ["M9", 214.166, 380.000], ["M9", 214.166, 384.000], ["M9", 214.166, 388.000]]
sources.VSS = [["M9", 35.166, 32.000], ["M9", 35.166, 36.000], ["M9", 35.166, 40.000], ["M9", 35.166, 44.000], ["M9", 35.166, 48.000], ["M9", 35.166, 72.000], ["M9", 35.166, 76.000], ["M9", 35.166, 80.000], ["M9", 35.166, 84.000], ["M9", 35.166, 88.000], ["M9", 35.166, 112.000], ["M9", 35.166, 116.000], ["M9", 35.166, 120.000], ["M9", 35.166, 124.000], ["M9", 35.166, 128.000], ["M9", 35.166, 152.000], ["M9", 35.166, 156.000], ["M9", 35.166, 160.000], ["M9", 35.166, 164.000], ["M9", 35.166, 168.000], ["M9", 35.166, 192.000], ["M9", 35.166, 196.000], ["M9", 35.166, 200.000], ["M9", 35.166, 204.000], ["M9", 35.166, 208.000], ["M9", 35.166, 232.000], ["M9", 35.166, 236.000], ["M9", 35.166, 240.000], ["M9", 35.166, 244.000], ["M9", 35.166, 248.000], ["M9", 35.166, 272.000], ["M9", 35.166, 276.000], ["M9", 35.166, 280.000], ["M9", 35.166, 284.000], ["M9", 35.166, 288.000], ["M9", 35.166, 312.000], ["M9", 35.166, 316.000], ["M9", 35.166, 320.000], ["M9", 35.166, 324.000], ["M9", 35.166, 328.000], ["M9", 35.166, 352.000], ["M9", 35.166, 356.000], ["M9", 35.166, 360.000], ["M9", 35.166, 364.000], ["M9", 35.166, 368.000], ["M9", 75.166, 32.000], ["M9", 75.166, 36.000], ["M9", 75.166, 40.000], ["M9", 75.166, 44.000], ["M9", 75.166, 48.000], ["M9", 75.166, 72.000], ["M9", 75.166, 76.000], ["M9", 75.166, 80.000], ["M9", 75.166, 84.000], ["M9", 75.166, 88.000], ["M9", 75.166, 112.000], ["M9", 75.166, 116.000], ["M9", 75.166, 120.000], ["M9", 75.166, 124.000], ["M9", 75.166, 128.000], ["M9", 75.166, 152.000], ["M9", 75.166, 156.000], ["M9", 75.166, 160.000], ["M9", 75.166, 164.000], ["M9", 75.166, 168.000], ["M9", 75.166, 192.000], ["M9", 75.166, 196.000], ["M9", 75.166, 200.000], ["M9", 75.166, 204.000], ["M9", 75.166, 208.000], ["M9", 75.166, 232.000], ["M9", 75.166, 236.000], ["M9", 75.166, 240.000], ["M9", 75.166, 244.000], ["M9", 75.166, 248.000], ["M9", 75.166, 272.000], ["M9", 75.166, 276.000], ["M9", 75.166, 280.000], ["M9", 75.166, 284.000], ["M9", 75.166, 288.000], ["M9", 75.166, 312.000], ["M9", 75.166, 316.000], ["M9", 75.166, 320.000], ["M9", 75.166, 324.000], ["M9", 75.166, 328.000], ["M9", 75.166, 352.000], ["M9", 75.166, 356.000], ["M9", 75.166, 360.000], ["M9", 75.166, 364.000], ["M9", 75.166, 368.000], ["M9", 115.166, 32.000], ["M9", 115.166, 36.000], ["M9", 115.166, 40.000], ["M9", 115.166, 44.000], ["M9", 115.166, 48.000], ["M9", 115.166, 72.000], ["M9", 115.166, 76.000], ["M9", 115.166, 80.000], ["M9", 115.166, 84.000], ["M9", 115.166, 88.000], ["M9", 115.166, 112.000], ["M9", 115.166, 116.000], ["M9", 115.166, 120.000], ["M9", 115.166, 124.000], ["M9", 115.166, 128.000], ["M9", 115.166, 152.000], ["M9", 115.166, 156.000], ["M9", 115.166, 160.000], ["M9", 115.166, 164.000], ["M9", 115.166, 168.000], ["M9", 115.166, 192.000], ["M9", 115.166, 196.000], ["M9", 115.166, 200.000], ["M9", 115.166, 204.000], ["M9", 115.166, 208.000], ["M9", 115.166, 232.000], ["M9", 115.166, 236.000], ["M9", 115.166, 240.000], ["M9", 115.166, 244.000], ["M9", 115.166, 248.000], ["M9", 115.166, 272.000], ["M9", 115.166, 276.000], ["M9", 115.166, 280.000], ["M9", 115.166, 284.000], ["M9", 115.166, 288.000], ["M9", 115.166, 312.000], ["M9", 115.166, 316.000], ["M9", 115.166, 320.000], ["M9", 115.166, 324.000], ["M9", 115.166, 328.000], ["M9", 115.166, 352.000], ["M9", 115.166, 356.000], ["M9", 115.166, 360.000], ["M9", 115.166, 364.000], ["M9", 115.166, 368.000], ["M9", 155.166, 32.000], ["M9", 155.166, 36.000], ["M9", 155.166, 40.000], ["M9", 155.166, 44.000], ["M9", 155.166, 48.000], ["M9", 155.166, 72.000], ["M9", 155.166, 76.000], ["M9", 155.166, 80.000], ["M9", 155.166, 84.000], ["M9", 155.166, 88.000], ["M9", 155.166, 112.000], ["M9", 155.166, 116.000], ["M9", 155.166, 120.000], ["M9", 155.166, 124.000], ["M9", 155.166, 128.000], ["M9", 155.166, 152.000], ["M9", 155.166, 156.000], ["M9", 155.166, 160.000], ["M9", 155.166, 164.000], ["M9", 155.166, 168.000], ["M9", 155.166, 192.000], ["M9", 155.166, 196.000], ["M9", 155.166, 200.000], ["M9", 155.166, 204.000], ["M9", 155.166, 208.000], ["M9", 155.166, 232.000], ["M9", 155.166, 236.000], ["M9", 155.166, 240.000], ["M9", 155.166, 244.000], ["M9", 155.166, 248.000], ["M9", 155.166, 272.000], ["M9", 155.166, 276.000], ["M9", 155.166, 280.000], ["M9", 155.166, 284.000], ["M9", 155.166, 288.000], ["M9", 155.166, 312.000], ["M9", 155.166, 316.000], ["M9", 155.166, 320.000], ["M9", 155.166, 324.000], ["M9", 155.166, 328.000], ["M9", 155.166, 352.000], ["M9", 155.166, 356.000], ["M9", 155.166, 360.000], ["M9", 155.166, 364.000], ["M9", 155.166, 368.000], ["M9", 195.166, 32.000], ["M9", 195.166, 36.000], ["M9", 195.166, 40.000], ["M9", 195.166, 44.000], ["M9", 195.166, 48.000], ["M9", 195.166, 72.000], ["M9", 195.166, 76.000], ["M9", 195.166, 80.000], ["M9", 195.166, 84.000], ["M9", 195.166, 88.000], ["M9", 195.166, 112.000], ["M9", 195.166, 116.000], ["M9", 195.166, 120.000], ["M9", 195.166, 124.000], ["M9", 195.166, 128.000], ["M9", 195.166, 152.000], ["M9", 195.166, 156.000], ["M9", 195.166, 160.000], ["M9", 195.166, 164.000], ["M9", 195.166, 168.000], ["M9", 195.166, 192.000], ["M9", 195.166, 196.000], ["M9", 195.166, 200.000], ["M9", 195.166, 204.000], ["M9", 195.166, 208.000], ["M9", 195.166, 232.000], ["M9", 195.166, 236.000], ["M9", 195.166, 240.000], ["M9", 195.166, 244.000], ["M9", 195.166, 248.000], ["M9", 195.166, 272.000], ["M9", 195.166, 276.000], ["M9", 195.166, 280.000], ["M9", 195.166, 284.000], ["M9", 195.166, 288.000], ["M9", 195.166, 312.000], ["M9", 195.166, 316.000], ["M9", 195.166, 320.000], ["M9", 195.166, 324.000], ["M9", 195.166, 328.000], ["M9", 195.166, 352.000], ["M9", 195.166, 356.000], ["M9", 195.166, 360.000], ["M9", 195.166, 364.000], ["M9", 195.166, 368.000], ["M9", 235.166, 32.000], ["M9", 235.166, 36.000], ["M9", 235.166, 40.000], ["M9", 235.166, 44.000], ["M9", 235.166, 48.000], ["M9", 235.166, 72.000], ["M9", 235.166, 76.000], ["M9", 235.166, 80.000], ["M9", 235.166, 84.000], ["M9", 235.166, 88.000], ["M9", 235.166, 112.000], ["M9", 235.166, 116.000], ["M9", 235.166, 120.000], ["M9", 235.166, 124.000], ["M9", 235.166, 128.000], ["M9", 235.166, 152.000], ["M9", 235.166, 156.000], ["M9", 235.166, 160.000], ["M9", 235.166, 164.000], ["M9", 235.166, 168.000], ["M9", 235.166, 192.000], ["M9", 235.166, 196.000], ["M9", 235.166, 200.000], ["M9", 235.166, 204.000], ["M9", 235.166, 208.000], ["M9", 235.166, 232.000], ["M9", 235.166, 236.000], ["M9", 235.166, 240.000], ["M9", 235.166, 244.000], ["M9", 235.166, 248.000], ["M9", 235.166, 272.000], ["M9", 235.166, 276.000], ["M9", 235.166, 280.000], ["M9", 235.166, 284.000], ["M9", 235.166, 288.000], ["M9", 235.166, 312.000], ["M9", 235.166, 316.000], ["M9", 235.166, 320.000], ["M9", 235.166, 324.000], ["M9", 235.166, 328.000], ["M9", 235.166, 352.000], ["M9", 235.166, 356.000], ["M9", 235.166, 360.000], ["M9", 235.166, 364.000], ["M9", 235.166, 368.000]]

[[allow]]
what = "constant_output"
names = ["dram_awlen[2]", "dram_awlen[3]", "dram_awlen[4]", "dram_awlen[5]", "dram_awlen[6]", "dram_awlen[7]",
         "dram_awsize[0]", "dram_awsize[1]", "dram_awsize[2]", "dram_awburst[0]", "dram_awburst[1]",
         "dram_arlen[0]", "dram_arlen[1]", "dram_arlen[2]", "dram_arlen[3]", "dram_arlen[4]", "dram_arlen[5]",
         "dram_arlen[6]", "dram_arlen[7]", "dram_arsize[0]", "dram_arsize[1]", "dram_arsize[2]",
         "dram_arburst[0]", "dram_arburst[1]", "dram_wstrb[0]", "dram_wstrb[1]", "dram_wstrb[2]", "dram_wstrb[3]",
         "dram_wstrb[4]", "dram_wstrb[5]", "dram_wstrb[6]", "dram_wstrb[7]"]
reason = "every DRAM transfer uses 64-bit beats of incrementing burst type with all byte lanes written; reads are single beats and write bursts have at most three beats, so awlen stays below 4"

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
names = ["dram_rlast"]
reason = "every read is one beat, so rlast carries nothing that the table walker needs"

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
