# Settings of the hold ECO after routing (flow/common/hold_ends.tcl and flow/common/hold_eco.tcl)

# HOLD ECO ON SIGN-OFF'S EXTRACTION
# As for the lane. scan_en is timed in shift alone, where no earlier stage sees it, and the
# routed 1.125 GHz map read -32 ps of hold on the flop at the root of its scan_en net.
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
