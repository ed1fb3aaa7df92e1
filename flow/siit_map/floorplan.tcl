source $flow_dir/common/partitions.tcl

# DIE
lassign $map_size width height
# The rows stop two rows short of the north and south edges, because a follow-pin rail on the die
# edge gets no via to the straps and starves its row (6 mV on one VSS rail of the map). Two rows
# keep the rails in step with the top's, whose rails abut the partition's at its east and west
# edges; one row put VDD against VSS there.
set edge_row 0.54
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 $edge_row $width [expr {$height - $edge_row}]]
source $platform/openRoad/make_tracks.tcl

# BANK MACROS
# Banks 0 to 3 west to east; the two macros of a bank face each other across its logic column,
# centred in height on a multiple of the M4 pitch so their pins stay on track
lassign [master_size fakeram_256x128] macro_width macro_height
set macro_y [expr {round(($height - $macro_height) / 2 / 0.048) * 0.048}]
set macros [instances_of fakeram_256x128]
foreach bank {0 1 2 3} column $bank_columns {
  lassign [lrange $macros [expr {2 * $bank}] [expr {2 * $bank + 1}]] west east
  place_macro -macro_name $west -location [list [expr {[lindex $column 0] - $macro_width}] $macro_y] -orientation MY
  place_macro -macro_name $east -location [list [lindex $column 1] $macro_y] -orientation R0
}

# RESPONSE PINS
# Each bank's bus leaves above and below its own column, where the lanes take it
foreach bank {0 1 2 3} column $bank_columns {
  place_ports [response_ports lkr01 $bank] north $face_layers {*}$column
  place_ports [response_ports lkr23 $bank] south $face_layers {*}$column
}

# REQUEST PINS
# The inner lane's request bus lands straight below or above its pins, the outer lane's beside it
proc request_ports {lane} {
  set ports {}
  foreach field {valid key tag credit} {
    lappend ports {*}[bus_bits lkq${lane}_$field]
  }
  return $ports
}
place_ports [request_ports 1] north $face_layers {*}$request_inner
place_ports [request_ports 0] north $face_layers {*}$request_outer
place_ports [request_ports 2] south $face_layers {*}$request_inner
place_ports [request_ports 3] south $face_layers {*}$request_outer

# CLOCK, RESET, SCAN
set control [list core_clk rst_n scan_en lkr01_inval {*}[bus_bits scan_in] {*}[bus_bits scan_out]]
place_ports $control north $face_layers {*}$control_span
place_ports lkr23_inval south $face_layers {*}$control_span

# TABLE ACCESS AND COUNTERS
set top_buses [concat [bus_bits hst_*] [bus_bits evt_*]]
set half [expr {[llength $top_buses] / 2}]
place_ports [lrange $top_buses 0 [expr {$half - 1}]] north $face_layers {*}[lindex $pair_spans 0]
place_ports [lrange $top_buses $half end] north $face_layers {*}[lindex $pair_spans 1]
