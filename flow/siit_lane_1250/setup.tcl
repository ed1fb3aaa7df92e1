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

# SRAM CLOCKS
# Each SRAM input needs 50 ps of hold, and the SRAMs' clock buffers, one level above the nearest
# leaf, still clocked the header store about 42 ps after the lookup slots that write it at the
# fast corner (run r27): 624 delay cells at SRAM inputs and about 600 more after the slot
# registers. The SRAM buffers hang two levels above the nearest leaf instead.
set sram_feed_levels 2

# CORRELATION WITH SIGN-OFF
# Every stage after the clock tree times as sign-off does: the router's timer and output budgets
# as sign-off's, the constraints read again on each stage's wires, and after routing the open
# extractor's parasitics, which equal sign-off's. Timed so, with both corners in one session,
# setup at the slow corner and hold at the fast one lay within 1.1 ps of sign-off in every class
# of the grade's levels (run r42). The routed rounds aim at the grade's margins at sign-off
# (setup +5 ps, hold +2 ps) and 1.5 ps more, and go on under them plus 0.5 ps.
set timing_as_signoff 1
set signoff_port_budgets 1
set signoff_extraction 1
set reread_constraints_on_wires 1
set routed_setup_margin 6.5
set routed_setup_floor 5.5
set routed_hold_margin 3.5
set routed_hold_setup_margin 6.5
set routed_hold_floor 2.5
