set design siit
set level_kind top
set cell_vts {L SL R}
set macro_masters {}
set block_masters {siit_lane siit_map}
# RVT belongs to the APB domain alone, where synthesis puts it. It matches LVT in area, so the
# resizer in placement would otherwise take RVT sizes and buffers for core clock paths as well.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* *_ASAP7_75t_R}

# FLOORPLAN
set target_utilization {}
# The rows and follow-pin rails stop 0.216 um (four sites) short of each partition's east and
# west edges: a rail that reached the edge touched the partition's obstruction, 3,692 shorts.
set pin_channel 0.216
set macro_halo 1.0
set tap_distance 25
set short_row 0

# ROUTING
set min_layer M2
set max_layer M7
set edge_layers {M4 M6}
set face_layers {M5}

# PARASITICS
# Top signals cross a partition on M7 alone, and the long runs in the channels take M6, so
# placement estimates use those two layers instead of the platform's mean of all layers.
set signal_wire_layers {M6 M7}

# SCAN
# Chains 0 to 6 hold the core clock's flops, chain 7 the APB clock's; bits 8 to 79 of the scan
# ports belong to the partitions
set chain_domains {core_clk {0 1 2 3 4 5 6} apb_pclk {7}}
set chain_limit 1000
set sync_first_stage {*sync.stage1*}

# PLACEMENT
set place_density 0.60
# Registers of the channel pipeline, placed beside their partition pins (configuration, counter
# events, reset copies)
set channel_registers {
  lane_enable* lane_prefix* lane_mtu* lane_rst_n* map_rst_n*
  in_pkt_q* out_pkt_q* exc_q* cut_q* lookup_q* hit_q*
}
# Port buffers and repeaters in the side strips and channels come with placement repair and
# double the top's cell area, so the spare clusters are placed after it
set spares_after_repair 1
set spare_share 0.040
set spare_reach 25.0
set spare_pitch 40.0
set spare_anchors {}
# The top's own timing counts port delays from the mean arrival of its own registers, sign-off's
# flat timing from that of all registers, which the partitions' dominate. The top's own chain
# ends beside the north edge are clocked about 70 ps before that mean at the fast corner, which
# put scan_out[4] and scan_out[6] 6 to 10 ps short of hold in flat timing (run r20), so hold
# repair keeps 80 ps more on the top's own scan outputs (a flow setting; the constraints keep the
# locked minimum of 0).
set port_hold_extra {{scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} 80}
# The tree and repair put buffers in side strips beside the partitions where placement left none
set spare_empty_rows 1
set setup_margin 0

# CLOCK TREE AND REPAIR
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
set clock_min_layer M4

# ROUTING
set route_adjustment 0.25
# The resizer buffers every net into or over a partition for sharper edges, which no limit asks
# for. At global route that added 10,000 buffers in the channels, and routing overflowed there,
# so the top repairs only timing after placement.
set route_repair_design 0
# Nets over 90% of the library's slew limit of 320 ps at global route get a buffer by their driver
set slow_net_limit 288
set slew_limit 320
set slow_net_buffer BUFx6f_ASAP7_75t_L
