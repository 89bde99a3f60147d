include = "signoff/media_top.limits.toml"
design = "design.json"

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
