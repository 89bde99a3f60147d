# media_slice: one hardened partition, placed eight times in media_top
kind = "block"
kit = "asap7"

# the size check allows 1.5 times this figure, which is twice the
# 28,000 cells planned for the final revision
cells = 37400

[limits]
# 3% per rail, shared with media_top (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 6.0

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "media_clk"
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
name = "media_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.038]

# one line every four core cycles on a table hit
[[goal]]
figure = "bench_issue_interval_cycles"
max = 4.0

# outline frozen at RTL freeze, 127.872 x 127.980 um, which gives the
# starting utilization of 51%; the final revision keeps it
[[goal]]
figure = "die_area_um2"
max = 16365.1
