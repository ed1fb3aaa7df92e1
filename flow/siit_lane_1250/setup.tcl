# The 1.25 GHz speed grade of siit_lane: the settings of the 1.125 GHz revisions, with the changes below.
source $flow_dir/siit_lane/setup.tcl

# PORT BUFFERS
# The ingress data pins need about 58 ps of delay for hold at the fast corner (their -30 ps
# minimum, and the ingress registers' clock about 23 ps after the mean), which took two or three
# delay cells a pin after a BUFx3 port buffer (run r25: 1,195 of the lane's 2,639 hold-repair
# cells). A delay cell as the port buffer takes a part of that in the same cell; these pins had
# 141 ps of setup slack at placement (run r24).
set port_buffer_cells {{in_tdata* in_tkeep*} HB4xp67_ASAP7_75t_L}
# buffer_ports left lkr_tag[0] bare, whose one load is a register (sign-off port_buffers, run r25)
set buffer_bare_inputs 1

# ROUTED REPAIR
# Repair on the extracted wires left slew at up to 367 ps against the 320 ps limit on wires that
# detailed routing made longer than global routing had them (run r25), so the routed rounds mend
# slew and capacitance too, and go on while any remains
set routed_repair_design 1
set routed_rounds 4

# ROUTED HOLD REPAIR
# Sign-off reads hold 8 to 9 ps below the flow at the lane's ports with a minimum delay (in_tdata
# at -30 ps, lkr_* at +20 ps): +6.1 ps in the flow, -2.6 ps at FF and -2.0 ps at SS in sign-off
# (run r28; reading the parasitics once for each corner in the flow changed nothing). The routed
# repair aims at 12 ps of hold, may take setup down to 0
# for it (sign-off read setup 3 ps above the flow, run r27), and the rounds go on while hold is
# under 10 ps.
set routed_hold_margin 12
set routed_hold_setup_margin 0
set routed_hold_floor 10

# SRAM CLOCKS
# Each SRAM input needs 50 ps of hold, and the SRAMs' clock buffers, one level above the nearest
# leaf, still clocked the header store about 42 ps after the lookup slots that write it at the
# fast corner (run r27): 624 delay cells at SRAM inputs and about 600 more after the slot
# registers. The SRAM buffers hang two levels above the nearest leaf instead.
set sram_feed_levels 2

