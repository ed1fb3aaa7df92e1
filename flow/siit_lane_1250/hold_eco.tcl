# Settings of the hold ECO after routing (flow/common/hold_ends.tcl and flow/common/hold_eco.tcl)

# HOLD ECO ON SIGN-OFF'S EXTRACTION
# The routed rounds time two corners at once on the flow's own extraction, and read the lane's
# ingress and scan ends up to 13 ps better than sign-off, which found 17 ends up to 1.2 ps short
# (run r30). A last stage times one corner and one mode a session on sign-off's extraction of the
# routed layout (in_tdata[44] read -1.46 ps there, -1.2 ps in sign-off) and puts one BUFx2, about
# 8 ps at the fast corner, before each end under eco_hold_margin whose setup slack at the slow
# corner is eco_setup_guard or more. An end further short takes a chain of them: in shift, the
# flops at the root of the scan_en net read about -31 ps, since scan_en was a constant to every
# earlier stage.
set eco_hold_cell BUFx2_ASAP7_75t_L
set eco_hold_cell_ps 8
set eco_hold_cell_slow_ps 14
set eco_hold_margin 2.5
set eco_setup_guard 30

# REPEATERS
# A net over sign-off's slew or capacitance limit on the routed layout gets a BUFx4 halfway
# along its wire, driving the loads within 30 um of those over the limit (the flow's own timer
# reads no slew along a wire).
set eco_repeater_cell BUFx4_ASAP7_75t_L
set eco_repeater_reach 30
