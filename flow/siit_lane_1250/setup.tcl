# The 1.25 GHz speed grade of siit_lane: the settings of the 1.125 GHz revisions, with the changes below.
source $flow_dir/siit_lane/setup.tcl

# PORT BUFFERS
# The ingress data pins need about 58 ps of delay for hold at the fast corner (their -30 ps
# minimum, and the ingress registers' clock about 23 ps after the mean), which took two or three
# delay cells a pin after a BUFx3 port buffer (run r25: 1,195 of the lane's 2,639 hold-repair
# cells). A delay cell as the port buffer takes a part of that in the same cell; these pins had
# 141 ps of setup slack at placement (run r24).
set port_delay_buffers {{in_tdata* in_tkeep*} HB4xp67_ASAP7_75t_L}
# buffer_ports left lkr_tag[0] bare, whose one load is a register (sign-off port_buffers, run r25)
set buffer_bare_inputs 1

# ROUTED REPAIR
# Repair on the extracted wires left slew at up to 367 ps against the 320 ps limit on wires that
# detailed routing made longer than global routing had them (run r25), so the routed rounds mend
# slew and capacitance too, and go on while any remains
set routed_repair_design 1
set routed_rounds 4
