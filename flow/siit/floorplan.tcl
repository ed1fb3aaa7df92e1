source $flow_dir/common/partitions.tcl

# DIE
# North to south: top logic strip, lanes 0 and 1 in R0, the map, lanes 2 and 3 mirrored so
# that their lookup pins face the map. Partition corners lie on multiples of 2.16 um in y and
# 0.432 um in x, the common steps of rows, sites and the M3 to M6 tracks, so the partitions'
# rows and tracks stay in step with the top's. A mirrored lane's M4 pins land on the top's M4
# tracks only where its north edge lies 24 nm past a multiple of 48 nm, so the mirrored lanes
# stand 1.08 um off the 2.16 um steps of the rest, and the channel between the map and lane 1
# is 7.56 um to bring lane 1 back onto them. At 5.4 um its lookup bus repeaters overflowed it.
set width 364.176
set height 455.76
set south_margin 3.24
set channels {6.48 6.48 7.56 6.48 6.48}
set side_strip 6.048
lassign $lane_size lane_width lane_height
lassign $map_size map_width map_height
set logic_strip [expr {$height - $south_margin - 4 * $lane_height - $map_height - [tcl::mathop::+ {*}$channels]}]
if {$logic_strip < 12.0} {
  error "top logic strip of $logic_strip um is under 12 um"
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
set lanes [instances_of siit_lane]
set map [instances_of siit_map]
set y $south_margin
set stack [list [lindex $lanes 3] MX $lane_height [lindex $lanes 2] MX $lane_height $map R0 $map_height \
  [lindex $lanes 1] R0 $lane_height [lindex $lanes 0] R0 $lane_height]
foreach {name orientation size} $stack channel $channels {
  place_macro -macro_name $name -location [list $side_strip $y] -orientation $orientation -exact
  set y [expr {$y + $size + $channel}]
}

# STREAM PINS
# Each lane's ingress and egress ports stand at the height of the lane's own pins, on the same
# layer, so the 512-bit buses run straight through the side strips
proc facing_ports {lane_index inst_name prefix edge} {
  set inst [[block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ${prefix}_* $pin]} continue
    set port [string map [list ${prefix}_ ${prefix}${lane_index}_] $pin]
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {$edge eq "west" ? 0 : [microns [[[block] getDieArea] xMax]]}]
    place_pin -pin_name $port -layer [[$shape getTechLayer] getName] -location [list $x $y] -force_to_die_boundary
  }
}
foreach lane {0 1 2 3} {
  facing_ports $lane [lindex $lanes $lane] in west
  facing_ports $lane [lindex $lanes $lane] out east
}

# NORTH PINS
# The scan ports flank the clock and reset pins, straight above the partitions' own scan pins in
# the middle of their edges, because their port budgets in the functional mode leave little for
# the run down the die. APB takes the rest of the west half.
set middle [expr {$width / 2}]
place_ports [bus_bits apb_*] north $face_layers 20.0 [expr {$middle - 56.0}]
place_ports [concat [bus_bits scan_in] scan_en] north $face_layers [expr {$middle - 50.0}] [expr {$middle - 8.0}]
place_ports {core_clk core_rst_n} north $face_layers [expr {$middle - 6.0}] [expr {$middle + 6.0}]
place_ports [bus_bits scan_out] north $face_layers [expr {$middle + 8.0}] [expr {$middle + 50.0}]
