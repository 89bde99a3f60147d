# Revision final: the routed base top with eight final slices, repaired
# where the final slice's views call for it (make final-top-gds), under the
# same locked limits
include = "signoff/media_top.limits.toml"
name = "media_top-final"
design = "designs/media_top_final.json"

# the slice's routed views; an early run before the slice is routed points
# them at views written from its placement
[vars]
top_def = "build/final/top/6_1_final.def"
slice_lef = "build/final/slice/views/media_slice.lef"
slice_slow = "build/final/slice/views/media_slice.SS.lib"
slice_typical = "build/final/slice/views/media_slice.TT.lib"
slice_fast = "build/final/slice/views/media_slice.FF.lib"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; the RTL ties the top chain's output low"

# the hardened slice, by its routed views; its SRAMs are listed above
[[macro]]
name = "media_slice"
lef = "$slice_lef"
gds = "build/final/slice/media_slice.gds"
lib = { slow = "$slice_slow", typical = "$slice_typical", fast = "$slice_fast" }
report = "build/final_slice_signoff/report.json"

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

[files]
synth = "build/top/synth/media_top.v"
def = "$top_def"
gds = "build/final/top/media_top.gds"

# the core reset into the top's own two-stage reset synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.u_stage*"]
modes = ["func"]
reason = "the core reset is asserted at any time and released through the two-stage reset synchronizer u_reset_sync"

# resets that the top passes to the slices
[[crossing]]
scheme = "other"
from = ["core_rst_n", "media*_rst_n"]
to = ["u_slice*.core_rst_n", "u_slice*.media_rst_n"]
reason = "each slice releases both resets through its own two-stage synchronizers in each of its domains, which the slice's sign-off checks"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in test mode u_reset_sync passes the reset port straight to the synchronous resets, which the tester holds during shift"

# Bumps: each rail's bumps stand on a square lattice of 43.2 um, twice the
# strap pitch of the first grid, the VSS lattice offset by half a pitch both
# ways, and each bump feeds every strap of its rail under its 16 um pad at
# three points. The points are those that flow/top/bump_sources.py prints
# from the power grid's DEF.
[power]
workload = "test=workload"
# activity of the sustained table-hit traffic alone, after the table cache is warm
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
sources.VDD = [
  ["M9", 7.2, 15.6], ["M9", 7.2, 21.6], ["M9", 7.2, 27.6], ["M9", 50.4, 15.6], ["M9", 50.4, 21.6], ["M9", 50.4, 27.6],
  ["M9", 93.6, 15.6], ["M9", 93.6, 21.6], ["M9", 93.6, 27.6], ["M9", 136.8, 15.6], ["M9", 136.8, 21.6], ["M9", 136.8, 27.6],
  ["M9", 180.0, 15.6], ["M9", 180.0, 21.6], ["M9", 180.0, 27.6], ["M9", 223.2, 15.6], ["M9", 223.2, 21.6], ["M9", 223.2, 27.6],
  ["M9", 266.4, 15.6], ["M9", 266.4, 21.6], ["M9", 266.4, 27.6], ["M9", 309.6, 15.6], ["M9", 309.6, 21.6], ["M9", 309.6, 27.6],
  ["M9", 352.8, 15.6], ["M9", 352.8, 21.6], ["M9", 352.8, 27.6], ["M9", 396.0, 15.6], ["M9", 396.0, 21.6], ["M9", 396.0, 27.6],
  ["M9", 439.2, 15.6], ["M9", 439.2, 21.6], ["M9", 439.2, 27.6], ["M9", 482.4, 15.6], ["M9", 482.4, 21.6], ["M9", 482.4, 27.6],
  ["M9", 525.6, 15.6], ["M9", 525.6, 21.6], ["M9", 525.6, 27.6], ["M9", 7.2, 58.8], ["M9", 7.2, 64.8], ["M9", 7.2, 70.8],
  ["M9", 50.4, 58.8], ["M9", 50.4, 64.8], ["M9", 50.4, 70.8], ["M9", 93.6, 58.8], ["M9", 93.6, 64.8], ["M9", 93.6, 70.8],
  ["M9", 136.8, 58.8], ["M9", 136.8, 64.8], ["M9", 136.8, 70.8], ["M9", 180.0, 58.8], ["M9", 180.0, 64.8], ["M9", 180.0, 70.8],
  ["M9", 223.2, 58.8], ["M9", 223.2, 64.8], ["M9", 223.2, 70.8], ["M9", 266.4, 58.8], ["M9", 266.4, 64.8], ["M9", 266.4, 70.8],
  ["M9", 309.6, 58.8], ["M9", 309.6, 64.8], ["M9", 309.6, 70.8], ["M9", 352.8, 58.8], ["M9", 352.8, 64.8], ["M9", 352.8, 70.8],
  ["M9", 396.0, 58.8], ["M9", 396.0, 64.8], ["M9", 396.0, 70.8], ["M9", 439.2, 58.8], ["M9", 439.2, 64.8], ["M9", 439.2, 70.8],
  ["M9", 482.4, 58.8], ["M9", 482.4, 64.8], ["M9", 482.4, 70.8], ["M9", 525.6, 58.8], ["M9", 525.6, 64.8], ["M9", 525.6, 70.8],
  ["M9", 7.2, 102.0], ["M9", 7.2, 108.0], ["M9", 7.2, 114.0], ["M9", 50.4, 102.0], ["M9", 50.4, 108.0], ["M9", 50.4, 114.0],
  ["M9", 93.6, 102.0], ["M9", 93.6, 108.0], ["M9", 93.6, 114.0], ["M9", 136.8, 102.0], ["M9", 136.8, 108.0], ["M9", 136.8, 114.0],
  ["M9", 180.0, 102.0], ["M9", 180.0, 108.0], ["M9", 180.0, 114.0], ["M9", 223.2, 102.0], ["M9", 223.2, 108.0], ["M9", 223.2, 114.0],
  ["M9", 266.4, 102.0], ["M9", 266.4, 108.0], ["M9", 266.4, 114.0], ["M9", 309.6, 102.0], ["M9", 309.6, 108.0], ["M9", 309.6, 114.0],
  ["M9", 352.8, 102.0], ["M9", 352.8, 108.0], ["M9", 352.8, 114.0], ["M9", 396.0, 102.0], ["M9", 396.0, 108.0], ["M9", 396.0, 114.0],
  ["M9", 439.2, 102.0], ["M9", 439.2, 108.0], ["M9", 439.2, 114.0], ["M9", 482.4, 102.0], ["M9", 482.4, 108.0], ["M9", 482.4, 114.0],
  ["M9", 525.6, 102.0], ["M9", 525.6, 108.0], ["M9", 525.6, 114.0], ["M9", 7.2, 145.2], ["M9", 7.2, 151.2], ["M9", 7.2, 157.2],
  ["M9", 50.4, 145.2], ["M9", 50.4, 151.2], ["M9", 50.4, 157.2], ["M9", 93.6, 145.2], ["M9", 93.6, 151.2], ["M9", 93.6, 157.2],
  ["M9", 136.8, 145.2], ["M9", 136.8, 151.2], ["M9", 136.8, 157.2], ["M9", 180.0, 145.2], ["M9", 180.0, 151.2], ["M9", 180.0, 157.2],
  ["M9", 223.2, 145.2], ["M9", 223.2, 151.2], ["M9", 223.2, 157.2], ["M9", 266.4, 145.2], ["M9", 266.4, 151.2], ["M9", 266.4, 157.2],
  ["M9", 309.6, 145.2], ["M9", 309.6, 151.2], ["M9", 309.6, 157.2], ["M9", 352.8, 145.2], ["M9", 352.8, 151.2], ["M9", 352.8, 157.2],
  ["M9", 396.0, 145.2], ["M9", 396.0, 151.2], ["M9", 396.0, 157.2], ["M9", 439.2, 145.2], ["M9", 439.2, 151.2], ["M9", 439.2, 157.2],
  ["M9", 482.4, 145.2], ["M9", 482.4, 151.2], ["M9", 482.4, 157.2], ["M9", 525.6, 145.2], ["M9", 525.6, 151.2], ["M9", 525.6, 157.2],
  ["M9", 7.2, 188.4], ["M9", 7.2, 194.4], ["M9", 7.2, 200.4], ["M9", 50.4, 188.4], ["M9", 50.4, 194.4], ["M9", 50.4, 200.4],
  ["M9", 93.6, 188.4], ["M9", 93.6, 194.4], ["M9", 93.6, 200.4], ["M9", 136.8, 188.4], ["M9", 136.8, 194.4], ["M9", 136.8, 200.4],
  ["M9", 180.0, 188.4], ["M9", 180.0, 194.4], ["M9", 180.0, 200.4], ["M9", 223.2, 188.4], ["M9", 223.2, 194.4], ["M9", 223.2, 200.4],
  ["M9", 266.4, 188.4], ["M9", 266.4, 194.4], ["M9", 266.4, 200.4], ["M9", 309.6, 188.4], ["M9", 309.6, 194.4], ["M9", 309.6, 200.4],
  ["M9", 352.8, 188.4], ["M9", 352.8, 194.4], ["M9", 352.8, 200.4], ["M9", 396.0, 188.4], ["M9", 396.0, 194.4], ["M9", 396.0, 200.4],
  ["M9", 439.2, 188.4], ["M9", 439.2, 194.4], ["M9", 439.2, 200.4], ["M9", 482.4, 188.4], ["M9", 482.4, 194.4], ["M9", 482.4, 200.4],
  ["M9", 525.6, 188.4], ["M9", 525.6, 194.4], ["M9", 525.6, 200.4], ["M9", 7.2, 231.6], ["M9", 7.2, 237.6], ["M9", 7.2, 243.6],
  ["M9", 50.4, 231.6], ["M9", 50.4, 237.6], ["M9", 50.4, 243.6], ["M9", 93.6, 231.6], ["M9", 93.6, 237.6], ["M9", 93.6, 243.6],
  ["M9", 136.8, 231.6], ["M9", 136.8, 237.6], ["M9", 136.8, 243.6], ["M9", 180.0, 231.6], ["M9", 180.0, 237.6], ["M9", 180.0, 243.6],
  ["M9", 223.2, 231.6], ["M9", 223.2, 237.6], ["M9", 223.2, 243.6], ["M9", 266.4, 231.6], ["M9", 266.4, 237.6], ["M9", 266.4, 243.6],
  ["M9", 309.6, 231.6], ["M9", 309.6, 237.6], ["M9", 309.6, 243.6], ["M9", 352.8, 231.6], ["M9", 352.8, 237.6], ["M9", 352.8, 243.6],
  ["M9", 396.0, 231.6], ["M9", 396.0, 237.6], ["M9", 396.0, 243.6], ["M9", 439.2, 231.6], ["M9", 439.2, 237.6], ["M9", 439.2, 243.6],
  ["M9", 482.4, 231.6], ["M9", 482.4, 237.6], ["M9", 482.4, 243.6], ["M9", 525.6, 231.6], ["M9", 525.6, 237.6], ["M9", 525.6, 243.6],
  ["M9", 7.2, 274.8], ["M9", 7.2, 280.8], ["M9", 7.2, 286.8], ["M9", 50.4, 274.8], ["M9", 50.4, 280.8], ["M9", 50.4, 286.8],
  ["M9", 93.6, 274.8], ["M9", 93.6, 280.8], ["M9", 93.6, 286.8], ["M9", 136.8, 274.8], ["M9", 136.8, 280.8], ["M9", 136.8, 286.8],
  ["M9", 180.0, 274.8], ["M9", 180.0, 280.8], ["M9", 180.0, 286.8], ["M9", 223.2, 274.8], ["M9", 223.2, 280.8], ["M9", 223.2, 286.8],
  ["M9", 266.4, 274.8], ["M9", 266.4, 280.8], ["M9", 266.4, 286.8], ["M9", 309.6, 274.8], ["M9", 309.6, 280.8], ["M9", 309.6, 286.8],
  ["M9", 352.8, 274.8], ["M9", 352.8, 280.8], ["M9", 352.8, 286.8], ["M9", 396.0, 274.8], ["M9", 396.0, 280.8], ["M9", 396.0, 286.8],
  ["M9", 439.2, 274.8], ["M9", 439.2, 280.8], ["M9", 439.2, 286.8], ["M9", 482.4, 274.8], ["M9", 482.4, 280.8], ["M9", 482.4, 286.8],
  ["M9", 525.6, 274.8], ["M9", 525.6, 280.8], ["M9", 525.6, 286.8],
]
sources.VSS = [
  ["M9", 25.6, 37.2], ["M9", 25.6, 43.2], ["M9", 25.6, 49.2], ["M9", 36.4, 37.2], ["M9", 36.4, 43.2], ["M9", 36.4, 49.2],
  ["M9", 68.8, 37.2], ["M9", 68.8, 43.2], ["M9", 68.8, 49.2], ["M9", 79.6, 37.2], ["M9", 79.6, 43.2], ["M9", 79.6, 49.2],
  ["M9", 112.0, 37.2], ["M9", 112.0, 43.2], ["M9", 112.0, 49.2], ["M9", 122.8, 37.2], ["M9", 122.8, 43.2], ["M9", 122.8, 49.2],
  ["M9", 155.2, 37.2], ["M9", 155.2, 43.2], ["M9", 155.2, 49.2], ["M9", 166.0, 37.2], ["M9", 166.0, 43.2], ["M9", 166.0, 49.2],
  ["M9", 198.4, 37.2], ["M9", 198.4, 43.2], ["M9", 198.4, 49.2], ["M9", 209.2, 37.2], ["M9", 209.2, 43.2], ["M9", 209.2, 49.2],
  ["M9", 241.6, 37.2], ["M9", 241.6, 43.2], ["M9", 241.6, 49.2], ["M9", 252.4, 37.2], ["M9", 252.4, 43.2], ["M9", 252.4, 49.2],
  ["M9", 284.8, 37.2], ["M9", 284.8, 43.2], ["M9", 284.8, 49.2], ["M9", 295.6, 37.2], ["M9", 295.6, 43.2], ["M9", 295.6, 49.2],
  ["M9", 328.0, 37.2], ["M9", 328.0, 43.2], ["M9", 328.0, 49.2], ["M9", 338.8, 37.2], ["M9", 338.8, 43.2], ["M9", 338.8, 49.2],
  ["M9", 371.2, 37.2], ["M9", 371.2, 43.2], ["M9", 371.2, 49.2], ["M9", 382.0, 37.2], ["M9", 382.0, 43.2], ["M9", 382.0, 49.2],
  ["M9", 414.4, 37.2], ["M9", 414.4, 43.2], ["M9", 414.4, 49.2], ["M9", 425.2, 37.2], ["M9", 425.2, 43.2], ["M9", 425.2, 49.2],
  ["M9", 457.6, 37.2], ["M9", 457.6, 43.2], ["M9", 457.6, 49.2], ["M9", 468.4, 37.2], ["M9", 468.4, 43.2], ["M9", 468.4, 49.2],
  ["M9", 500.8, 37.2], ["M9", 500.8, 43.2], ["M9", 500.8, 49.2], ["M9", 511.6, 37.2], ["M9", 511.6, 43.2], ["M9", 511.6, 49.2],
  ["M9", 25.6, 80.4], ["M9", 25.6, 86.4], ["M9", 25.6, 92.4], ["M9", 36.4, 80.4], ["M9", 36.4, 86.4], ["M9", 36.4, 92.4],
  ["M9", 68.8, 80.4], ["M9", 68.8, 86.4], ["M9", 68.8, 92.4], ["M9", 79.6, 80.4], ["M9", 79.6, 86.4], ["M9", 79.6, 92.4],
  ["M9", 112.0, 80.4], ["M9", 112.0, 86.4], ["M9", 112.0, 92.4], ["M9", 122.8, 80.4], ["M9", 122.8, 86.4], ["M9", 122.8, 92.4],
  ["M9", 155.2, 80.4], ["M9", 155.2, 86.4], ["M9", 155.2, 92.4], ["M9", 166.0, 80.4], ["M9", 166.0, 86.4], ["M9", 166.0, 92.4],
  ["M9", 198.4, 80.4], ["M9", 198.4, 86.4], ["M9", 198.4, 92.4], ["M9", 209.2, 80.4], ["M9", 209.2, 86.4], ["M9", 209.2, 92.4],
  ["M9", 241.6, 80.4], ["M9", 241.6, 86.4], ["M9", 241.6, 92.4], ["M9", 252.4, 80.4], ["M9", 252.4, 86.4], ["M9", 252.4, 92.4],
  ["M9", 284.8, 80.4], ["M9", 284.8, 86.4], ["M9", 284.8, 92.4], ["M9", 295.6, 80.4], ["M9", 295.6, 86.4], ["M9", 295.6, 92.4],
  ["M9", 328.0, 80.4], ["M9", 328.0, 86.4], ["M9", 328.0, 92.4], ["M9", 338.8, 80.4], ["M9", 338.8, 86.4], ["M9", 338.8, 92.4],
  ["M9", 371.2, 80.4], ["M9", 371.2, 86.4], ["M9", 371.2, 92.4], ["M9", 382.0, 80.4], ["M9", 382.0, 86.4], ["M9", 382.0, 92.4],
  ["M9", 414.4, 80.4], ["M9", 414.4, 86.4], ["M9", 414.4, 92.4], ["M9", 425.2, 80.4], ["M9", 425.2, 86.4], ["M9", 425.2, 92.4],
  ["M9", 457.6, 80.4], ["M9", 457.6, 86.4], ["M9", 457.6, 92.4], ["M9", 468.4, 80.4], ["M9", 468.4, 86.4], ["M9", 468.4, 92.4],
  ["M9", 500.8, 80.4], ["M9", 500.8, 86.4], ["M9", 500.8, 92.4], ["M9", 511.6, 80.4], ["M9", 511.6, 86.4], ["M9", 511.6, 92.4],
  ["M9", 25.6, 123.6], ["M9", 25.6, 129.6], ["M9", 25.6, 135.6], ["M9", 36.4, 123.6], ["M9", 36.4, 129.6], ["M9", 36.4, 135.6],
  ["M9", 68.8, 123.6], ["M9", 68.8, 129.6], ["M9", 68.8, 135.6], ["M9", 79.6, 123.6], ["M9", 79.6, 129.6], ["M9", 79.6, 135.6],
  ["M9", 112.0, 123.6], ["M9", 112.0, 129.6], ["M9", 112.0, 135.6], ["M9", 122.8, 123.6], ["M9", 122.8, 129.6], ["M9", 122.8, 135.6],
  ["M9", 155.2, 123.6], ["M9", 155.2, 129.6], ["M9", 155.2, 135.6], ["M9", 166.0, 123.6], ["M9", 166.0, 129.6], ["M9", 166.0, 135.6],
  ["M9", 198.4, 123.6], ["M9", 198.4, 129.6], ["M9", 198.4, 135.6], ["M9", 209.2, 123.6], ["M9", 209.2, 129.6], ["M9", 209.2, 135.6],
  ["M9", 241.6, 123.6], ["M9", 241.6, 129.6], ["M9", 241.6, 135.6], ["M9", 252.4, 123.6], ["M9", 252.4, 129.6], ["M9", 252.4, 135.6],
  ["M9", 284.8, 123.6], ["M9", 284.8, 129.6], ["M9", 284.8, 135.6], ["M9", 295.6, 123.6], ["M9", 295.6, 129.6], ["M9", 295.6, 135.6],
  ["M9", 328.0, 123.6], ["M9", 328.0, 129.6], ["M9", 328.0, 135.6], ["M9", 338.8, 123.6], ["M9", 338.8, 129.6], ["M9", 338.8, 135.6],
  ["M9", 371.2, 123.6], ["M9", 371.2, 129.6], ["M9", 371.2, 135.6], ["M9", 382.0, 123.6], ["M9", 382.0, 129.6], ["M9", 382.0, 135.6],
  ["M9", 414.4, 123.6], ["M9", 414.4, 129.6], ["M9", 414.4, 135.6], ["M9", 425.2, 123.6], ["M9", 425.2, 129.6], ["M9", 425.2, 135.6],
  ["M9", 457.6, 123.6], ["M9", 457.6, 129.6], ["M9", 457.6, 135.6], ["M9", 468.4, 123.6], ["M9", 468.4, 129.6], ["M9", 468.4, 135.6],
  ["M9", 500.8, 123.6], ["M9", 500.8, 129.6], ["M9", 500.8, 135.6], ["M9", 511.6, 123.6], ["M9", 511.6, 129.6], ["M9", 511.6, 135.6],
  ["M9", 25.6, 166.8], ["M9", 25.6, 172.8], ["M9", 25.6, 178.8], ["M9", 36.4, 166.8], ["M9", 36.4, 172.8], ["M9", 36.4, 178.8],
  ["M9", 68.8, 166.8], ["M9", 68.8, 172.8], ["M9", 68.8, 178.8], ["M9", 79.6, 166.8], ["M9", 79.6, 172.8], ["M9", 79.6, 178.8],
  ["M9", 112.0, 166.8], ["M9", 112.0, 172.8], ["M9", 112.0, 178.8], ["M9", 122.8, 166.8], ["M9", 122.8, 172.8], ["M9", 122.8, 178.8],
  ["M9", 155.2, 166.8], ["M9", 155.2, 172.8], ["M9", 155.2, 178.8], ["M9", 166.0, 166.8], ["M9", 166.0, 172.8], ["M9", 166.0, 178.8],
  ["M9", 198.4, 166.8], ["M9", 198.4, 172.8], ["M9", 198.4, 178.8], ["M9", 209.2, 166.8], ["M9", 209.2, 172.8], ["M9", 209.2, 178.8],
  ["M9", 241.6, 166.8], ["M9", 241.6, 172.8], ["M9", 241.6, 178.8], ["M9", 252.4, 166.8], ["M9", 252.4, 172.8], ["M9", 252.4, 178.8],
  ["M9", 284.8, 166.8], ["M9", 284.8, 172.8], ["M9", 284.8, 178.8], ["M9", 295.6, 166.8], ["M9", 295.6, 172.8], ["M9", 295.6, 178.8],
  ["M9", 328.0, 166.8], ["M9", 328.0, 172.8], ["M9", 328.0, 178.8], ["M9", 338.8, 166.8], ["M9", 338.8, 172.8], ["M9", 338.8, 178.8],
  ["M9", 371.2, 166.8], ["M9", 371.2, 172.8], ["M9", 371.2, 178.8], ["M9", 382.0, 166.8], ["M9", 382.0, 172.8], ["M9", 382.0, 178.8],
  ["M9", 414.4, 166.8], ["M9", 414.4, 172.8], ["M9", 414.4, 178.8], ["M9", 425.2, 166.8], ["M9", 425.2, 172.8], ["M9", 425.2, 178.8],
  ["M9", 457.6, 166.8], ["M9", 457.6, 172.8], ["M9", 457.6, 178.8], ["M9", 468.4, 166.8], ["M9", 468.4, 172.8], ["M9", 468.4, 178.8],
  ["M9", 500.8, 166.8], ["M9", 500.8, 172.8], ["M9", 500.8, 178.8], ["M9", 511.6, 166.8], ["M9", 511.6, 172.8], ["M9", 511.6, 178.8],
  ["M9", 25.6, 210.0], ["M9", 25.6, 216.0], ["M9", 25.6, 222.0], ["M9", 36.4, 210.0], ["M9", 36.4, 216.0], ["M9", 36.4, 222.0],
  ["M9", 68.8, 210.0], ["M9", 68.8, 216.0], ["M9", 68.8, 222.0], ["M9", 79.6, 210.0], ["M9", 79.6, 216.0], ["M9", 79.6, 222.0],
  ["M9", 112.0, 210.0], ["M9", 112.0, 216.0], ["M9", 112.0, 222.0], ["M9", 122.8, 210.0], ["M9", 122.8, 216.0], ["M9", 122.8, 222.0],
  ["M9", 155.2, 210.0], ["M9", 155.2, 216.0], ["M9", 155.2, 222.0], ["M9", 166.0, 210.0], ["M9", 166.0, 216.0], ["M9", 166.0, 222.0],
  ["M9", 198.4, 210.0], ["M9", 198.4, 216.0], ["M9", 198.4, 222.0], ["M9", 209.2, 210.0], ["M9", 209.2, 216.0], ["M9", 209.2, 222.0],
  ["M9", 241.6, 210.0], ["M9", 241.6, 216.0], ["M9", 241.6, 222.0], ["M9", 252.4, 210.0], ["M9", 252.4, 216.0], ["M9", 252.4, 222.0],
  ["M9", 284.8, 210.0], ["M9", 284.8, 216.0], ["M9", 284.8, 222.0], ["M9", 295.6, 210.0], ["M9", 295.6, 216.0], ["M9", 295.6, 222.0],
  ["M9", 328.0, 210.0], ["M9", 328.0, 216.0], ["M9", 328.0, 222.0], ["M9", 338.8, 210.0], ["M9", 338.8, 216.0], ["M9", 338.8, 222.0],
  ["M9", 371.2, 210.0], ["M9", 371.2, 216.0], ["M9", 371.2, 222.0], ["M9", 382.0, 210.0], ["M9", 382.0, 216.0], ["M9", 382.0, 222.0],
  ["M9", 414.4, 210.0], ["M9", 414.4, 216.0], ["M9", 414.4, 222.0], ["M9", 425.2, 210.0], ["M9", 425.2, 216.0], ["M9", 425.2, 222.0],
  ["M9", 457.6, 210.0], ["M9", 457.6, 216.0], ["M9", 457.6, 222.0], ["M9", 468.4, 210.0], ["M9", 468.4, 216.0], ["M9", 468.4, 222.0],
  ["M9", 500.8, 210.0], ["M9", 500.8, 216.0], ["M9", 500.8, 222.0], ["M9", 511.6, 210.0], ["M9", 511.6, 216.0], ["M9", 511.6, 222.0],
  ["M9", 25.6, 253.2], ["M9", 25.6, 259.2], ["M9", 25.6, 265.2], ["M9", 36.4, 253.2], ["M9", 36.4, 259.2], ["M9", 36.4, 265.2],
  ["M9", 68.8, 253.2], ["M9", 68.8, 259.2], ["M9", 68.8, 265.2], ["M9", 79.6, 253.2], ["M9", 79.6, 259.2], ["M9", 79.6, 265.2],
  ["M9", 112.0, 253.2], ["M9", 112.0, 259.2], ["M9", 112.0, 265.2], ["M9", 122.8, 253.2], ["M9", 122.8, 259.2], ["M9", 122.8, 265.2],
  ["M9", 155.2, 253.2], ["M9", 155.2, 259.2], ["M9", 155.2, 265.2], ["M9", 166.0, 253.2], ["M9", 166.0, 259.2], ["M9", 166.0, 265.2],
  ["M9", 198.4, 253.2], ["M9", 198.4, 259.2], ["M9", 198.4, 265.2], ["M9", 209.2, 253.2], ["M9", 209.2, 259.2], ["M9", 209.2, 265.2],
  ["M9", 241.6, 253.2], ["M9", 241.6, 259.2], ["M9", 241.6, 265.2], ["M9", 252.4, 253.2], ["M9", 252.4, 259.2], ["M9", 252.4, 265.2],
  ["M9", 284.8, 253.2], ["M9", 284.8, 259.2], ["M9", 284.8, 265.2], ["M9", 295.6, 253.2], ["M9", 295.6, 259.2], ["M9", 295.6, 265.2],
  ["M9", 328.0, 253.2], ["M9", 328.0, 259.2], ["M9", 328.0, 265.2], ["M9", 338.8, 253.2], ["M9", 338.8, 259.2], ["M9", 338.8, 265.2],
  ["M9", 371.2, 253.2], ["M9", 371.2, 259.2], ["M9", 371.2, 265.2], ["M9", 382.0, 253.2], ["M9", 382.0, 259.2], ["M9", 382.0, 265.2],
  ["M9", 414.4, 253.2], ["M9", 414.4, 259.2], ["M9", 414.4, 265.2], ["M9", 425.2, 253.2], ["M9", 425.2, 259.2], ["M9", 425.2, 265.2],
  ["M9", 457.6, 253.2], ["M9", 457.6, 259.2], ["M9", 457.6, 265.2], ["M9", 468.4, 253.2], ["M9", 468.4, 259.2], ["M9", 468.4, 265.2],
  ["M9", 500.8, 253.2], ["M9", 500.8, 259.2], ["M9", 500.8, 265.2], ["M9", 511.6, 253.2], ["M9", 511.6, 259.2], ["M9", 511.6, 265.2],
  ["M9", 25.6, 296.4], ["M9", 25.6, 302.4], ["M9", 25.6, 308.4], ["M9", 36.4, 296.4], ["M9", 36.4, 302.4], ["M9", 36.4, 308.4],
  ["M9", 68.8, 296.4], ["M9", 68.8, 302.4], ["M9", 68.8, 308.4], ["M9", 79.6, 296.4], ["M9", 79.6, 302.4], ["M9", 79.6, 308.4],
  ["M9", 112.0, 296.4], ["M9", 112.0, 302.4], ["M9", 112.0, 308.4], ["M9", 122.8, 296.4], ["M9", 122.8, 302.4], ["M9", 122.8, 308.4],
  ["M9", 155.2, 296.4], ["M9", 155.2, 302.4], ["M9", 155.2, 308.4], ["M9", 166.0, 296.4], ["M9", 166.0, 302.4], ["M9", 166.0, 308.4],
  ["M9", 198.4, 296.4], ["M9", 198.4, 302.4], ["M9", 198.4, 308.4], ["M9", 209.2, 296.4], ["M9", 209.2, 302.4], ["M9", 209.2, 308.4],
  ["M9", 241.6, 296.4], ["M9", 241.6, 302.4], ["M9", 241.6, 308.4], ["M9", 252.4, 296.4], ["M9", 252.4, 302.4], ["M9", 252.4, 308.4],
  ["M9", 284.8, 296.4], ["M9", 284.8, 302.4], ["M9", 284.8, 308.4], ["M9", 295.6, 296.4], ["M9", 295.6, 302.4], ["M9", 295.6, 308.4],
  ["M9", 328.0, 296.4], ["M9", 328.0, 302.4], ["M9", 328.0, 308.4], ["M9", 338.8, 296.4], ["M9", 338.8, 302.4], ["M9", 338.8, 308.4],
  ["M9", 371.2, 296.4], ["M9", 371.2, 302.4], ["M9", 371.2, 308.4], ["M9", 382.0, 296.4], ["M9", 382.0, 302.4], ["M9", 382.0, 308.4],
  ["M9", 414.4, 296.4], ["M9", 414.4, 302.4], ["M9", 414.4, 308.4], ["M9", 425.2, 296.4], ["M9", 425.2, 302.4], ["M9", 425.2, 308.4],
  ["M9", 457.6, 296.4], ["M9", 457.6, 302.4], ["M9", 457.6, 308.4], ["M9", 468.4, 296.4], ["M9", 468.4, 302.4], ["M9", 468.4, 308.4],
  ["M9", 500.8, 296.4], ["M9", 500.8, 302.4], ["M9", 500.8, 308.4], ["M9", 511.6, 296.4], ["M9", 511.6, 302.4], ["M9", 511.6, 308.4],
]

# table-hit read latency from the top's input register to the media FIFO,
# which the final revision's plan allows up to 13 core cycles
[[goal]]
figure = "bench_table_hit_read_latency_cycles"
max = 13

# The top's netlist and floorplan are those of base: the outline, the pins,
# every cell in its place (the slices included) and the clock tree stay. Only
# the repair that the final slice's views call for is added, in free sites.
[frozen]
start = "build/top/6_1_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "revision final changes only the slice; the top keeps its base layout and adds only repair cells"
