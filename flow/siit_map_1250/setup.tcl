# The 1.25 GHz speed grade of siit_map: the settings of the 1.125 GHz revisions, with the changes below.
source $flow_dir/siit_map/setup.tcl

# CLOCK GATES
# Each bank's response registers sit under a clock gate fed by a leaf buffer of its own, and the
# gate's subtree put them about 63 ps after the map's mean clock arrival at the slow corner.
# Their outputs to the lookup response pins then had about 110 ps of the 173 ps inside the map,
# and missed by 4.2 ps after routing (run r26, lkr23_addr[383]), with SLVT at 24%. Fed one level
# earlier, the same outputs missed hold by 2.7 ps at the fast corner (their minimum of -20 ps),
# so the window lies between: the feeding buffer and the gate's subtree are made SLVT. The table's
# read-result registers, under their own gate, drive the hst_raddr pins in the same way: they
# were 32 ps late at the slow corner and on time at the fast one (run r28, -1.3 ps setup with a
# hold cell, +3.6 ps hold), so their branch is made SLVT too.
set gate_branch_vt {{*.u_resp_gate.u_icg u_table.u_result_gate.u_icg} SL}

# ROUTED HOLD REPAIR
# Sign-off read hold about 5.7 ps below the flow's own extraction on the grade's routed lane (run r27:
# +2.8 ps in the flow, -2.9 ps at SS and -3.8 ps at FF in sign-off, on lookup answer and
# out_tready paths), and the routed repair had left those ends short of its margin, since each
# also had under 10 ps of setup slack, which the repair kept. The routed repair aims at 8 ps of
# hold, may take setup down to 0 for it, and the rounds, four at most, go on while hold is under
# 6 ps.
set routed_hold_margin 8
set routed_hold_setup_margin 0
set routed_hold_floor 6
set routed_rounds 4
