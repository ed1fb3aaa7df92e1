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

# ROUTED ROUNDS
set routed_rounds 4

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
