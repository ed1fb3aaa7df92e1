# Placement reports time ideal clocks on estimated parasitics, later stages the tree on extracted ones
if {![info exists report_stage]} { set report_stage place }
set report_file $::env(BUILD_DIR)/$report_stage.rpt
set slack [sta::worst_slack -max]
set total [sta::total_negative_slack -max]

# CELLS AND VT
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]

set summary [list \
  [format "level           %s" $design] \
  [format "wns_ps          %.1f" $slack] \
  [format "tns_ps          %.1f" $total] \
  [format "cells           %d" $cells] \
  [format "slvt_pct        %.1f" [expr {100.0 * $slvt / max(1, $cells)}]] \
  [format "cell_area_um2   %.1f" $cell_area] \
  [format "macro_area_um2  %.1f" $macro_area] \
  [format "core_area_um2   %.1f" $core_area] \
  [format "utilization_pct %.1f" $utilization]]
puts [join $summary \n]
if {$slvt > 0.25 * $cells} {
  puts "WARNING: SLVT cells are over a quarter of the level's cells"
}

set channel [open $report_file w]
puts $channel [join $summary \n]
close $channel
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} >> $report_file
report_tns >> $report_file
report_worst_slack -max >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
