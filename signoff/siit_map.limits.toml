kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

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

# Outline fixed at RTL freeze: 352.08 x 86.40 um, sized for 52% routed utilization
[[goal]]
figure = "die_area_um2"
min = 30380
max = 30421
