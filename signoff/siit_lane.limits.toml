kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 2.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze: 352.08 x 79.92 um, sized for 46% routed utilization
[[goal]]
figure = "die_area_um2"
min = 28100
max = 28140
