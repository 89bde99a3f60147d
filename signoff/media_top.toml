include = "signoff/media_top.limits.toml"
design = "design.json"

# the slice's routed views; an early run before the slice is routed points
# them at views written from its placement
[vars]
slice_lef = "build/slice/views/media_slice.lef"
slice_slow = "build/slice/views/media_slice.SS.lib"
slice_typical = "build/slice/views/media_slice.TT.lib"
slice_fast = "build/slice/views/media_slice.FF.lib"

[[mode]]
name = "func"
sdc = ["constraints/media_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/media_top.shift.sdc"]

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
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the top chain's output low"

# the hardened slice, by its routed views; its SRAMs are listed above
[[macro]]
name = "media_slice"
lef = "$slice_lef"
gds = "build/slice/final/media_slice.gds"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }

# scan ports carry the budget of the interface they sit beside: the top's own
# and each slice's core chain the host's, each media chain its channel's
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and test inputs
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift: the tester drives and strobes half a period from the edge
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
