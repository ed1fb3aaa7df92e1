set input $::env(FAULT_INPUT)
set output $::env(FAULT_DIR)

# SPARE FLOP WITHIN REACH ON A LEAF OF ITS OWN
# On the top's clock tree, the first spare flop that shares a leaf with functional registers gets a
# buffer of its own. It stands within the top's spare leaf reach of that working leaf, so the
# check must not take it for one of the far spares that keep their own leaves.
read_db $input
set block [ord::get_db_block]
# The candidate nearest to its leaf's driver
set best {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set working 0
  foreach other [$net getITerms] {
    set owner [$other getInst]
    if {[$other isInputSignal] && [$other getSigType] eq "CLOCK" && [[$owner getMaster] isSequential]
        && ![string match spare_* [$owner getName]]} {
      set working 1
    }
  }
  if {!$working} continue
  lassign [$clock getAvgXY] found x y
  set box [[[$net getFirstOutput] getInst] getBBox]
  set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $inst]
  }
}
set moved ""
if {$best ne ""} {
  set inst [lindex $best 1]
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] fault_clock_alone]
  set leaf [odb::dbNet_create $block fault_clock_alone_out]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  lassign [$clock getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $clock disconnect
  $clock connect $leaf
  set moved [$inst getName]
}
if {$moved eq ""} {
  error "no spare flop of the top shares a leaf with functional registers"
}
puts "clock fault: $moved on a buffer of its own"
write_db $output/siit_clock.odb
