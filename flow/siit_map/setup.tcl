set design siit_map
set level_kind partition
set cell_vts {L SL}
set macro_masters {fakeram_256x128}
set block_masters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# FLOORPLAN
set target_utilization 52
set pin_channel 5.0
# The core leaves only 1.2 um above and below the 84 um macros, whose pins are all on their
# sides. Any halo there makes the tap cell step cut the first and last rows at each bank, and
# those short rails on the core edge stay off the grid, so there is none. The step still drops
# the rows within 0.4 um of a macro.
set macro_halo 0.0
set tap_distance 25
set short_row 14

# ROUTING
set min_layer M2
set max_layer M6
set edge_layers {M4 M6}
set face_layers {M5}

# PARASITICS
set signal_wire_layers {}

# SCAN
set chain_domains {core_clk {0 1 2 3 4 5 6 7}}
set chain_limit 1000
set sync_first_stage {}

# PLACEMENT
set place_density 0.60
set spares_after_repair 0
set spare_share 0.045
set spare_reach 25.0
set spare_pitch 40.0
# Each bank's read register, behind which stepping B0 adds the path MTU floor
set spare_anchors {
  {g_bank?0?.u_bank.read_mtu?*}
  {g_bank?1?.u_bank.read_mtu?*}
  {g_bank?2?.u_bank.read_mtu?*}
  {g_bank?3?.u_bank.read_mtu?*}
}
# Repair aims a little past zero, because the sign-off's extraction reads a few ps worse
set setup_margin 10

# CLOCK TREE AND REPAIR
# Hold is repaired with a margin of 5 ps, because paths inside a partition time a few ps worse
# in flat timing than alone (up to 2 ps in run r16). The smallest delay cell is left out: with it,
# repair strung chains of it where one larger cell serves.
set hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
set clock_min_layer M4

# ROUTING
set route_adjustment 0.25
