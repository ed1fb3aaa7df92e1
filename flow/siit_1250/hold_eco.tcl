# Settings of the hold ECO after routing (flow/common/hold_ends.tcl and flow/common/hold_eco.tcl)

# HOLD ECO ON SIGN-OFF'S EXTRACTION
# As for the lane. scan_en is timed in shift alone, where no earlier stage sees it, and the
# routed 1.125 GHz top read -2.1 ps of hold from it to a counter flop. A chain counts 5 ps a
# BUFx2 at the fast corner: at the end of scan_en's HB1 branch to u_regs.tbl_addr[95] one BUFx2,
# counted at 8 ps, took the end from -3.4 ps only to -1.3 ps in sign-off (run r50, second top).
set eco_hold_cell BUFx2_ASAP7_75t_L
set eco_hold_cell_ps 5
set eco_hold_cell_slow_ps 14
set eco_hold_margin 2.5
set eco_setup_guard 30

# Unread inputs: every register is a word, so the byte address bits are not decoded
set eco_unread_ports {apb_paddr[0] apb_paddr[1]}

# REPEATERS
# A net over sign-off's slew or capacitance limit on the routed layout gets a repeater halfway
# along its wire, driving the loads within 30 um of those over the limit (the flow's own timer
# reads no slew along a wire). The top's scan-enable branch to the counters has 75 loads in one
# cluster, which a BUFx4 repeater left at 328 ps against 320 (run r49), so it takes a BUFx12f.
set eco_repeater_cell BUFx12f_ASAP7_75t_L
set eco_repeater_reach 30
