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

# spine edge: the routed top's share at each group of pins, from the slice's
# mean clock arrival, as in the constraints

[[timing.port]]
name = "req_valid"
modes = ["func"]
input_ns = [0.0, 0.525]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_opcode*"
modes = ["func"]
input_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_last"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_tag*"
modes = ["func"]
input_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_addr*"
modes = ["func"]
input_ns = [0.0, 0.615]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_data*"
modes = ["func"]
input_ns = [0.0, 0.655]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_grant"
modes = ["func"]
input_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "req_credit"
modes = ["func"]
output_ns = [0.0, 0.615]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_req"
modes = ["func"]
output_ns = [0.0, 0.695]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_valid"
modes = ["func"]
output_ns = [0.0, 0.715]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_data*"
modes = ["func"]
output_ns = [0.0, 0.675]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_tag*"
modes = ["func"]
output_ns = [0.0, 0.665]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_status*"
modes = ["func"]
output_ns = [0.0, 0.64]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cpl_last"
modes = ["func"]
output_ns = [0.0, 0.655]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# media edge: the device's 500 ps and the top's strip, from the clock at the
# slice's media_clk pin

[[timing.port]]
name = "media_in_data*"
modes = ["func"]
input_ns = [0.035, 0.755]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "media_in_valid"
modes = ["func"]
input_ns = [0.03, 0.675]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "media_out_ready"
modes = ["func"]
input_ns = [0.045, 0.73]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "media_out_*"
modes = ["func"]
output_ns = [0.0, 0.595]
against = "pin"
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

[files]
synth = "build/slice/synth/media_slice.v"
def = "build/slice/6_1_final.def"
gds = "build/slice/6_final.gds"

[power]
workload = "test=workload"
# activity of the sustained table-hit traffic alone, after the table cache is warm
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# resets of the other domain, each through a sync_bit
[[crossing]]
scheme = "synchroniser"
from = ["media_rst_n"]
to = ["u_media_if.u_media_up.meta*"]
reason = "the media reset is seen by the core side through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_media_if.u_core_up.meta*"]
reason = "the core reset is seen by the media side through a two-stage synchronizer"

# reset ports into the reset synchronizers of both domains
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "media_rst_n"]
modes = ["func"]
reason = "each reset is asserted at any time and released through a two-stage reset synchronizer in each domain it reaches"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "media_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset ports straight to the synchronous resets, which the tester holds during shift"

# FIFO pointers and words
[[crossing]]
scheme = "synchroniser"
from = ["u_media_if.u_out_fifo.wr_gray*", "u_media_if.u_out_fifo.rd_gray*", "u_media_if.u_in_fifo.wr_gray*", "u_media_if.u_in_fifo.rd_gray*"]
reason = "Gray-coded FIFO pointers, one bit changes a step, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_media_if.u_out_fifo.g_word*", "u_media_if.u_in_fifo.g_word*"]
reason = "FIFO words are read only behind the synchronized write pointer, which shows them written one read clock earlier at least"

# directed cases of the pipeline model's counterexamples, timed at the ports
[[extra_bench]]
top = "media_slice_hazard_tb"
files = ["tb/media_device.sv", "tb/media_slice_hazard_tb.sv"]
plusargs = ["+test=spare_select", "+test=fill_response", "+test=fill_response +seed=2", "+test=write_back_start", "+test=gap_move"]
