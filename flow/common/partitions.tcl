# PARTITION OUTLINES
# 6520 sites wide; heights are whole multiples of 2.16 um, the common step of rows and M4 tracks,
# so mirrored copies keep both on grid at the top.
set lane_size {352.08 79.92}
set map_size {352.08 86.40}

# MAP COLUMNS, WEST TO EAST
# Each bank is two fakeram_256x128 (16.72 um wide) facing each other across its logic column.
# The middle column holds the lane FIFOs and the request crossbar.
set bank_macro_width 16.72
set bank_column_width 29.376
set middle_column_width [expr {[lindex $map_size 0] - 8 * $bank_macro_width - 4 * $bank_column_width}]

set bank_columns {}
set x 0.0
foreach bank {0 1 2 3} {
  if {$bank == 2} {
    set middle_column [list $x [expr {$x + $middle_column_width}]]
    set x [expr {$x + $middle_column_width}]
  }
  lappend bank_columns [list [expr {$x + $bank_macro_width}] [expr {$x + $bank_macro_width + $bank_column_width}]]
  set x [expr {$x + 2 * $bank_macro_width + $bank_column_width}]
}

# Macro pairs back to back between banks 0 and 1 and between banks 2 and 3; the buses from the
# top strip (configuration, counters, table access) land over them.
set pair_spans [list \
  [list [lindex $bank_columns 0 1] [lindex $bank_columns 1 0]] \
  [list [lindex $bank_columns 2 1] [lindex $bank_columns 3 0]]]

# Lookup request pins: the inner lane's bus lands straight, the outer lane's beside it
set middle_low [lindex $middle_column 0]
set request_inner [list [expr {$middle_low + 2.0}] [expr {$middle_low + 14.0}]]
set request_outer [list [expr {$middle_low + 15.0}] [expr {$middle_low + 27.0}]]
set control_span [list [expr {$middle_low + 30.0}] [expr {$middle_low + 45.0}]]

# Response bus of one bank, in the same order at both ends
proc response_ports {prefix bank} {
  set ports {}
  foreach field {valid lane tag hit addr mtu} {
    lappend ports {*}[bus_slice ${prefix}_$field $bank 4]
  }
  return $ports
}
