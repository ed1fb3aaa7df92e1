set ::env(FROM_STAGE) cts
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt
run_hook post_global_route

# SLOW NETS
# A level that leaves electrical repair to placement still has a few long nets whose edges come
# too slow once routed (at the top, partition outputs such as u_lane0/scan_out[13], 0.347 ns at
# the slow corner against 0.32, run r12). Each net with a pin over the tighter limit (ps) gets one
# buffer halfway between its driver and the farthest pin over the limit, or at the pin of a
# partition that drives it, in up to three rounds. The limit holds for this session alone: the
# stage sets it back to the library's default (slew_limit, the limit that sign-off checks), and
# later stages read the constraints again.
proc buffer_slow_nets {limit buffer_cell {rounds 3}} {
  set_max_transition $limit [current_design]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set added [buffer_slow_round $buffer_cell $index]
    puts "slow nets round $round: $added buffers"
    if {!$added} break
    incr index $added
  }
  puts "slow nets buffered: $index"
}

# A point (dbu) moved out of any partition across its nearer edge, as a location in um
proc outside_blocks {x y} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - [dbu 1.0]}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + [dbu 1.0]}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - [dbu 1.0]}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + [dbu 1.0]}]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
  }
  list [microns $x] [microns $y]
}

proc buffer_slow_round {buffer_cell first} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set name [string map {\\ {}} $name]
    set cut [string last / $name]
    if {$cut < 0} {
      set bterm [[block] findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [[block] findInst [string range $name 0 [expr {$cut - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$cut + 1}] end]]}]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net eq "NULL"} {
      error "buffer_slow_nets: no net for the pin $name"
    }
    # A pin of the net other than its driver: the buffer goes halfway to the farthest of these
    set driver [$net getFirstOutput]
    if {$cut >= 0 && $iterm ne $driver} {
      dict lappend nets [$net getName] $iterm
    } else {
      dict lappend nets [$net getName]
    }
  }
  set index $first
  dict for {name loads} $nets {
    set net [[block] findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "slow net $name: driven by a port, left as it is"
      continue
    }
    if {![llength $loads]} {
      set loads [lmap iterm [$net getITerms] { expr {$iterm eq $driver ? [continue] : $iterm} }]
    }
    lassign [$driver getAvgXY] found x0 y0
    set far {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$far eq "" || $distance > [lindex $far 0]} {
        set far [list $distance $x $y]
      }
    }
    lassign $far distance x y
    if {[[[$driver getInst] getMaster] isBlock]} {
      # A partition's output: its wire leaves over the partition, so the buffer stands at the pin
      set location [list [microns $x0] [microns $y0]]
    } else {
      set location [outside_blocks [expr {($x0 + $x) / 2}] [expr {($y0 + $y) / 2}]]
    }
    # A port buffer is dont_touch, which stops the insertion after it, so it is lifted meanwhile
    set driver_inst [$driver getInst]
    set kept [$driver_inst isDoNotTouch]
    $driver_inst setDoNotTouch 0
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} $name]] -buffer_cell $buffer_cell -location $location \
      -buffer_name slow_net_buf_$index -net_name slow_net_$index
    $driver_inst setDoNotTouch $kept
    puts [format "slow net %s: buffer after %s/%s at (%.2f, %.2f), %.1f um from the driver" $name \
      [[$driver getInst] getName] [[$driver getMTerm] getName] {*}$location [microns $distance]]
    incr index
  }
  expr {$index - $first}
}

# TIMING REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
reread_constraints_on_wires
report_worst_slack -max
report_worst_slack -min
if {![info exists route_repair_design]} {
  set route_repair_design 1
}
if {$route_repair_design} {
  repair_design
} else {
  # Only the nets that break a tightened slew limit get a buffer
  buffer_slow_nets $slow_net_limit $slow_net_buffer
  set_max_transition $slew_limit [current_design]
}
repair_timing -setup -setup_margin $setup_margin
# Only ends that miss the margin get delay cells. By default the repair also pads ends that meet
# it narrowly, which put in about a thousand cells a stage in the lane for a handful of misses.
hold_port_extra
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin $setup_margin -max_buffer_percent 50
# Delay cells are weak, and one on a long wire breaks the slew limit
if {$route_repair_design} {
  repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage grt
