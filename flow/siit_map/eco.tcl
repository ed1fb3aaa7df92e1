# METAL-ONLY CHANGES
# Run on the routed database: every change connects free spares only, so the inventory comes first
source $flow_dir/common/spare_inventory.tcl

# PATH MTU FLOOR
# Each bank's response register takes read_mtu, or 1280 where read_mtu is below it. Below 1280
# bits 15 to 11 are 0, as they are in 1280, so those bits keep their A0 path. Bits 10 and 8 are
# set under the floor and the others cleared. read_mtu is below 1280 when bits 15 to 11 are clear
# and bit 10 is clear or bits 9 and 8 both are.
set floor 1280
foreach bank {0 1 2 3} {
  eco_scope bank$bank
  set unit "g_bank\[$bank\].u_bank"
  for {set bit 0} {$bit < 16} {incr bit} {
    eco_register mtu$bit "$unit.read_mtu\[$bit\]"
  }

  # A trailing 0 or 1 asks for the value or its complement on the spare's output where a spare
  # nearby gives it. With A0's registers giving complements (QN), these alternate NAND and NOR
  # stages and leave one inverter a bank, on below.
  eco_gate high15_14 {mtu15 mtu14} {$mtu15 || $mtu14} 0
  eco_gate high13_12 {mtu13 mtu12} {$mtu13 || $mtu12} 0
  eco_gate high15_12 {high15_14 high13_12} {$high15_14 || $high13_12} 1
  eco_gate high15_11 {high15_12 mtu11} {$high15_12 || $mtu11} 0
  eco_gate low_reach {mtu10 mtu9 mtu8} {$mtu10 && ($mtu9 || $mtu8)} 0
  eco_gate below {high15_11 low_reach} {!($high15_11 || $low_reach)} 0
  for {set bit 0} {(1 << $bit) <= $floor} {incr bit} {
    if {($floor >> $bit) & 1} {
      eco_next_state "$unit.resp_mtu\[$bit\]" [list mtu$bit below] "\$mtu$bit || \$below"
    } else {
      eco_next_state "$unit.resp_mtu\[$bit\]" [list mtu$bit below] "\$mtu$bit && !\$below"
    }
  }
}
eco_scope ""
