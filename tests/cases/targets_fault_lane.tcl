set input $::env(FAULT_INPUT)
set output $::env(FAULT_DIR)

proc spare_members {} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_([0-9]+|tie)$} [$inst getName] -> cluster serial]} {
      dict lappend members $cluster [list $inst $serial]
    }
  }
  return $members
}

proc buffer_clock {name net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set leaf [odb::dbNet_create $block ${name}_out]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  return $leaf
}

# UTILIZATION
# Outline drawn 30% wider than planned
read_db $input
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [expr {[$die xMin] + round(1.3 * [$die dx])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] $wider [$die yMax]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $wider - [$die xMax]}] [$core yMax]]
write_db $output/siit_lane_utilization.odb
ord::clear

# SLVT
# LVT cells swapped to their SLVT twins until SLVT holds 30% of the cells
read_db $input
set block [ord::get_db_block]
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(0.30 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] || [string match spare_* [$inst getName]]} continue
  set master [[ord::get_db] findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} { incr slvt }
}
puts "slvt fault: $slvt of [llength $cells] cells"
write_db $output/siit_lane_slvt.odb
ord::clear

# HOLD REPAIR
# One placed cell in ten renamed as a hold-repair cell
read_db $input
set block [ord::get_db_block]
set index 0
set renamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[incr index] % 10} continue
  $inst rename "hold[incr renamed]00000"
}
puts "hold fault: $renamed of $index cells renamed"
write_db $output/siit_lane_hold.odb
ord::clear

# SPARES USED
# Two of every three spare gates and flops take a functional input, as a stepping that used them
# would, so they no longer count as spares
read_db $input
set block [ord::get_db_block]
set functional [[$block findBTerm rst_n] getNet]
set used 0
dict for {cluster members} [spare_members] {
  foreach member $members {
    lassign $member inst serial
    if {$serial eq "tie" || $serial % 3 == 0} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        $iterm disconnect
        $iterm connect $functional
        incr used
        break
      }
    }
  }
}
puts "spares fault: $used spare cells used"
write_db $output/siit_lane_spares.odb
ord::clear

# SPARE CLUSTER REMOVED
# Every cluster within 20 um of the middle of the core, in x, is taken out
read_db $input
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set removed 0
dict for {cluster members} [spare_members] {
  set sum 0.0
  foreach member $members {
    set box [[lindex $member 0] getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2}]
  }
  if {abs($sum / [llength $members] - $middle) > $reach} continue
  foreach member $members {
    set inst [lindex $member 0]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  incr removed
}
if {!$removed} {
  error "no spare cluster near the middle of the core"
}
puts "cluster fault: $removed clusters removed"
write_db $output/siit_lane_cluster.odb
ord::clear

# SPARE FLOP CLOCKS
# A stand-in root buffer puts every sink of the clock port behind a cell, as a tree would. Then
# one spare flop gets a buffer of its own and another loses its clock.
read_db $input
set block [ord::get_db_block]
set clock [[$block findBTerm core_clk] getNet]
set leaf [buffer_clock fault_clock_root $clock]
foreach iterm [$clock getITerms] {
  if {[$iterm getInst] eq [$block findInst fault_clock_root]} continue
  $iterm disconnect
  $iterm connect $leaf
}
set flops {}
dict for {cluster members} [spare_members] {
  foreach member $members {
    set inst [lindex $member 0]
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
}
set alone [[lindex $flops 0] findITerm CLK]
set own [buffer_clock fault_clock_alone [$alone getNet]]
$alone disconnect
$alone connect $own
[[lindex $flops 1] findITerm CLK] disconnect
puts "clock fault: [[lindex $flops 0] getName] on its own buffer, [[lindex $flops 1] getName] unclocked"
write_db $output/siit_lane_clock.odb
