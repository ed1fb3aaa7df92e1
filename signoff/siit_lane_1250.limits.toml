# The 1.25 GHz speed grade: the core clock at 0.8 ns in the functional mode. Everything else is
# as for the 1.125 GHz revisions; the macro power estimates are scaled by 1.25 / 1.125.
kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.222
macro_mw.fakeram7_64x256 = 2.778

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The outline of the 1.125 GHz revisions, so that this grade drops into the same place: 352.08 x 79.92 um, sized for 46% routed utilization
[[goal]]
figure = "die_area_um2"
min = 28100
max = 28140
