source $flow_dir/common/partitions.tcl

# DIE
lassign $lane_size width height
# The rows stop two rows short of the north and south edges, because a follow-pin rail on the die
# edge gets no via to the straps and starves its row (6 mV on one VSS rail of the map). Two rows
# keep the rails in step with the top's, whose rails abut the partition's at its east and west
# edges; one row put VDD against VSS there.
set edge_row 0.54
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 $edge_row $width [expr {$height - $edge_row}]]
source $platform/openRoad/make_tracks.tcl

# PAYLOAD MACROS
# A row along the north edge, each with its pins facing west into its own channel. The west
# 24 um stay free for the ingress register and the header check.
set ingress_zone 24.0
lassign [master_size fakeregfile_128x64] payload_width payload_height
# Macro corners stay on multiples of 2.16 um, the common step of rows and M4 tracks
set macro_step 2.16
set payload_y [expr {floor(($height - $edge_row - $payload_height) / $macro_step) * $macro_step}]
# The west edge of each macro lies half an M5 pitch off the M5 tracks, so that no track crosses
# its 24 nm pins. Where one did, the router dropped a via on the pin whose M4 end reached the
# SRAM's supply pins behind it (about 200 shorts at three of the eight macros).
set x $ingress_zone
foreach name [instances_of fakeregfile_128x64] {
  set left [expr {0.024 + round(($x + $pin_channel - 0.024) / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list $left $payload_y] -orientation R0
  set x [expr {$x + $pin_channel + $payload_width}]
}

# HEADER MACRO
# In the east third beside the egress header builder, with the east 60 um left to the rotators
# and the egress register along the egress pins. Beside the payload row it left only 26 um under
# itself for the payload's path to the egress, and global routing overflowed there.
set egress_zone 60.0
lassign [master_size fakeram7_64x256] header_width header_height
set header_x [expr {$width - $egress_zone - $header_width}]
foreach name [instances_of fakeram7_64x256] {
  place_macro -macro_name $name -location [list $header_x [expr {floor(($height - $edge_row - $header_height) / $macro_step) * $macro_step}]] -orientation R0
}

# PINS
# Ingress west, egress east; lookup, configuration, counters, clock, reset and scan on the
# south edge, which faces the map for lanes 0 and 1 (lanes 2 and 3 are mirrored)
set ingress {}
foreach field {tvalid tlast tready tkeep tdata} {
  lappend ingress {*}[bus_bits in_$field]
}
place_ports $ingress west $edge_layers 0.5 [expr {$height - 0.5}]

set egress {}
foreach field {tvalid tlast exc_valid exc_code tready tkeep tdata} {
  lappend egress {*}[bus_bits out_$field]
}
place_ports $egress east $edge_layers 0.5 [expr {$height - 0.5}]

foreach bank {0 1 2 3} column $bank_columns {
  place_ports [response_ports lkr $bank] south $face_layers {*}$column
}

set request {}
foreach field {valid key tag credit} {
  lappend request {*}[bus_bits lkq_$field]
}
place_ports $request south $face_layers {*}$request_inner

set control [list core_clk rst_n scan_en lkr_inval {*}[bus_bits scan_in] {*}[bus_bits scan_out]]
place_ports $control south $face_layers {*}$control_span

set top_buses {}
foreach field {lane enable prefix mtu} {
  lappend top_buses {*}[bus_bits cfg_$field]
}
lappend top_buses {*}[bus_bits evt_*]
set half [expr {[llength $top_buses] / 2}]
place_ports [lrange $top_buses 0 [expr {$half - 1}]] south $face_layers {*}[lindex $pair_spans 0]
place_ports [lrange $top_buses $half end] south $face_layers {*}[lindex $pair_spans 1]
