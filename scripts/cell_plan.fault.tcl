set input $::env(FAULT_INPUT)
set output $::env(FAULT_DIR)

# RUNAWAY HOLD REPAIR
# One unplaced delay cell for every placed cell of the lane, so that the lane and the total over
# the levels lie far above their plan
read_db $input
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set placed 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![[$inst getMaster] isBlock] && $type ni {CORE_WELLTAP CORE_SPACER}} { incr placed }
}
for {set index 0} {$index < $placed} {incr index} {
  odb::dbInst_create $block $master hold_fault_$index
}
puts "cell plan fault: $placed delay cells added to [$block getName]"
write_db $output/siit_lane_cells.odb
