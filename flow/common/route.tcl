set ::env(FROM_STAGE) grt
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE AGAIN FOR GUIDES
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt

# DETAILED ROUTE
set route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1]
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt {*}$route_args
run_hook post_detailed_route

# LAST VIOLATIONS
# Nets that the router's report names lose their wires and are routed again, twice at most.
# Extraction refuses a layout with shorts, so this comes before the timing repair too.
proc violating_nets {report} {
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![string match *srcs:* $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
  }
  close $channel
  return $names
}

proc reroute_violations {} {
  global route_args
  for {set round 1} {$round <= 2} {incr round} {
    set names [violating_nets $::env(BUILD_DIR)/route_drc.rpt]
    puts "route repair round $round: [llength $names] nets"
    if {![llength $names]} return
    global_route -start_incremental
    foreach name $names {
      set net [[block] findNet $name]
      if {$net eq "NULL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt {*}$route_args
  }
}
reroute_violations

# REPAIR ON EXTRACTED PARASITICS
# The last setup and hold misses are mended on the routed design, and only the nets that the
# repair touched are routed again. Rerouting moves neighbouring wires, so the round repeats on a
# new extraction while an end still misses, up to routed_rounds times (one round left an SRAM
# input of the lane 2.3 ps short, run r19).
proc extracted_timing {} {
  extract_to $::env(BUILD_DIR)/route.spef
  read_spef $::env(BUILD_DIR)/route.spef
  reread_constraints_on_wires
  report_worst_slack -max
  report_worst_slack -min
}
if {![info exists routed_hold_margin]} {
  set routed_hold_margin $hold_margin
}
# The setup slack that the routed hold repair keeps (routed_hold_setup_margin), the level's setup
# margin unless it sets one of its own
if {![info exists routed_hold_setup_margin]} {
  set routed_hold_setup_margin $setup_margin
}
# The rounds go on while hold slack is under routed_hold_floor (0 unless the level sets one)
if {![info exists routed_hold_floor]} {
  set routed_hold_floor 0
}
if {![info exists routed_rounds]} {
  set routed_rounds 3
}
# Setup slack that the routed rounds aim at (routed_setup_margin, the level's setup margin
# unless it sets one) and go on under (routed_setup_floor, 0 unless set)
if {![info exists routed_setup_margin]} {
  set routed_setup_margin $setup_margin
}
if {![info exists routed_setup_floor]} {
  set routed_setup_floor 0
}
for {set round 1} {$round <= $routed_rounds} {incr round} {
  if {[catch extracted_timing message]} {
    puts "WARNING: routed repair left out, since extraction refused the layout: $message"
    break
  }
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "routed round %d: setup %.2f ps, hold %.2f ps" $round $setup_slack $hold_slack]
  set electrical_clean 1
  if {[info exists routed_repair_design] && $routed_repair_design} {
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "routed round $round: $violations slew and capacitance violations"
    set electrical_clean [expr {$violations == 0}]
  }
  if {$round > 1 && $setup_slack >= $routed_setup_floor && $hold_slack >= $routed_hold_floor && $electrical_clean} break
  global_route -start_incremental
  # A level may mend slew and capacitance on the extracted wires too (routed_repair_design)
  if {[info exists routed_repair_design] && $routed_repair_design} {
    repair_design
  }
  repair_timing -setup -setup_margin $routed_setup_margin
  hold_port_extra
  repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only -setup_margin $routed_hold_setup_margin -max_buffer_percent 50
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt {*}$route_args
  reroute_violations
}
write_stage route
