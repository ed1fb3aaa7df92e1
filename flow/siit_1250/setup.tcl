# The 1.25 GHz speed grade of siit: the settings of the 1.125 GHz revisions, with the changes below.
source $flow_dir/siit/setup.tcl

# PORT BUFFERS
# buffer_ports takes the smallest buffer that the level may use, which is the delay cell
# HB1xp67, since the top's hold repair may use it. On in2_tready it took 58.6 ps, and the port
# missed its 355 ps budget by 7.9 ps (run r26). The in<n>_tready outputs get an LVT BUFx4; the
# other outputs keep the delay cell, with 180 ps of setup to spare at placement (run r24).
#
# With an HB3xp67 as the ingress data pins' port buffer (for their hold at the fast corner), the
# top still needed 2,213 hold-repair cells and flat setup fell to -40.1 ps on the ingress into
# the lanes (run r30), so those ports keep the HB1xp67.
#
# The reset pins' buffers are kept from repair as well, and the HB1xp67 on core_rst_n took 27.3 ps
# of the 67.5 ps that its 700 ps bound leaves after the mean clock arrival in flat timing, which
# read -1.2 ps into u_core_reset_apb_sync.stage1 (run r37). They get an LVT BUFx4 too.
set port_buffer_cells {{in*_tready core_rst_n apb_presetn} BUFx4_ASAP7_75t_L}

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
