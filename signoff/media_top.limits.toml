# media_top: the spine logic and eight media_slice partitions
kind = "block"
kit = "asap7"

# the size check allows 1.5 times this figure, which is twice the
# 14,000 cells planned for the top's own logic
cells = 18700

[limits]
# 3% per rail, shared with media_slice (1.0%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "media*_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

# scan shift, every clock port driven by the tester
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "media*_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.038]

# host interface, on core_clk
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# media ports, each on its own media clock
[[timing.port]]
name = "media*_out_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "media*_in_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# outline frozen at RTL freeze, 542.592 x 322.110 um: two rows of four
# slices, channels of 10.368 um and the spine; the final revision keeps it
[[goal]]
figure = "die_area_um2"
max = 174774.4
