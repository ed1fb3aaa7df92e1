set design siit_lane
set level_kind partition
set cell_vts {L SL}
set macro_masters {fakeregfile_128x64 fakeram7_64x256}
set block_masters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# FLOORPLAN
set target_utilization 46
set pin_channel 5.0
set macro_halo 1.0
set tap_distance 25
set short_row 14

# ROUTING
set min_layer M2
set max_layer M6
# The stream pins take M4 alone. A mirrored lane's pins land on the top's tracks only where its
# north edge lies 24 nm past a multiple of the M4 pitch and 32 nm past one of the M6 pitch, and
# no corner on the row grid meets both.
set edge_layers {M4}
set face_layers {M5}

# PARASITICS
set signal_wire_layers {}

# SCAN
set chain_domains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set chain_limit 1000
set sync_first_stage {}

# PLACEMENT
# Cells fill about 47% of the free rows. A density of 0.5 spreads them nearly evenly, where 0.6
# packed them into the middle of the lane and left global routing short of tracks there.
set place_density 0.50
set spares_after_repair 0
set spare_share 0.045
set spare_reach 25.0
set spare_pitch 40.0
# Cut and flag registers, whose input logic changes in stepping B0
set spare_anchors {{u_egress.u_prepare.cut$* u_egress.u_prepare.flag$*}}
# Repair aims a little past zero, because the sign-off's extraction reads a few ps worse
set setup_margin 10

# CLOCK TREE AND REPAIR
# Hold is repaired with a margin of 5 ps, because paths inside a partition time a few ps worse
# in flat timing than alone (up to 2 ps in run r16). The smallest delay cell is left out: with it,
# repair strung chains of it where one larger cell serves.
set hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
# On the routed lane, sign-off read hold up to 5.4 ps below the flow's own extraction on ingress
# paths without delay cells (in_tdata[465]: -0.35 ps against +4.5 ps, run r19), so the last
# repair keeps 6.5 ps
set routed_hold_margin 6.5
set clock_min_layer M4

# ROUTING
set route_adjustment 0.25
