set input $::env(FAULT_INPUT)
set output $::env(FAULT_DIR)

# CHANNEL
# Lanes 0 and 1 moved north by one channel (6.48 um), which widens the channel between lane 1 and
# the map from 7.56 to 14.04 um
read_db $input
set block [ord::get_db_block]
set step [expr {round(6.48 * [$block getDbUnitsPerMicron])}]
foreach name {u_lane0 u_lane1} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $step}]
  $inst setPlacementStatus FIRM
}
write_db $output/siit_channel.odb
ord::clear

# FIFTH LANE
# One more lane instance, unconnected and unplaced, adds a lane's cells and macros to the totals
read_db $input
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster siit_lane] u_lane4
write_db $output/siit_lanes.odb
