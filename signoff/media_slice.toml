include = "signoff/media_slice.limits.toml"
design = "designs/media_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/media_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/media_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the scan outputs low"

# spine edge: 35% of the period in the slice, 55% in the top, the rest for
# uncertainty and skew between the levels
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.584]
output_ns = [0.0, 0.584]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.584]
output_ns = [0.0, 0.584]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# media edge: the top's 500 ps and its port buffer in the media strip
[[timing.port]]
name = "media_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan ports carry the budget of the edge they sit on
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks and resets
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
