# HOLD ECO ON THE ROUTED DATABASE
# The flow times its routed repair with two corners loaded and its own extraction. Against
# sign-off's, which times one corner a session on its own extraction, that read the grade lane's
# ingress and scan ends up to 13 ps better, and sign-off found them 1.2 ps short. This stage
# takes the ends that hold_ends.tcl found under the hold margin in sessions of one corner and one
# mode on sign-off's extraction, and puts one buffer (eco_hold_cell), or a chain where one is too
# little, before each end whose setup slack at the slow corner has room for it, and before a pin
# on a branch of the short path for an end that has no room. A net over sign-off's slew or
# capacitance limit gets a repeater first. Only the new cells are legalized, and only the nets that they
# split are routed again. Writes the eco stage.
set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/load.tcl
source $flow_dir/$::env(LEVEL)/hold_eco.tcl

read_db $::env(BUILD_DIR)/$::env(ECO_FROM).odb
set ::clock_tree_built 1
# Both corners on sign-off's extraction of the routed layout, read before the constraints
if {$flow_corners ne {slow fast}} {
  error "hold_eco: the corners slow and fast in one session, not $flow_corners"
}
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {![info exists eco_hold_cell] || ![info exists eco_hold_cell_ps] || ![info exists eco_hold_cell_slow_ps]
    || ![info exists eco_setup_guard] || ![info exists eco_hold_margin]} {
  error "hold_eco: the level sets no eco_hold_cell, eco_hold_cell_ps, eco_hold_cell_slow_ps, eco_hold_margin or eco_setup_guard"
}
set setup_guard_ps $eco_setup_guard

# ENDS
# The worst hold slack of each end over the sessions, and its setup slack at the slow corner
set hold_slack {}
set setup_slack {}
set sessions {}
foreach file $::env(ECO_ENDS_FILES) {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] < 2 || ![string match "# kind*" [lindex $lines 0]]
      || ![regexp {^# session\t(.+)$} [lindex $lines 1] -> session]} {
    error "hold_eco: $file is no list of ends"
  }
  dict set sessions $session 1
  foreach line [lrange $lines 2 end] {
    if {[llength [split $line \t]] != 4} {
      error "hold_eco: unread line in $file: $line"
    }
    lassign [split $line \t] kind pin slack line_session
    if {![string is double -strict $slack] || $line_session ne $session} {
      error "hold_eco: unread line in $file: $line"
    }
    set table [expr {$kind eq "hold" ? "hold_slack" : "setup_slack"}]
    if {$kind ni {hold setup}} {
      error "hold_eco: unknown kind $kind in $file"
    }
    if {![dict exists [set $table] $pin] || $slack < [dict get [set $table] $pin]} {
      dict set $table $pin $slack
    }
  }
}
if {![dict exists $sessions "slow func"]} {
  error "hold_eco: no session at the slow corner gives the setup slack"
}
puts "hold ECO: [dict size $hold_slack] ends under the margin in sessions [dict keys $sessions]"

# EDITS
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -start_incremental

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set index 900000
set inserted {}
set touched {}

# A chain of count cells before one input pin, each added next to the pin
proc insert_chain {sta_pin count} {
  global dbu index inserted touched eco_hold_cell
  set iterm [sta::sta_to_db_pin $sta_pin]
  lappend touched [[$iterm getNet] getName]
  set box [[$iterm getInst] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  set names {}
  for {set link 0} {$link < $count} {incr link} {
    set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins $sta_pin -location $location \
      -buffer_name hold$index -net_name hold_net_$index]
    set inst [sta::sta_to_db_inst $buffer]
    if {[$inst getName] ne "hold$index"} {
      $inst rename hold$index
    }
    lappend inserted $inst
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    lappend names hold$index
    incr index
  }
  return $names
}

# LONG WIRES
# The flow's timer takes no slew degradation along a wire, and sign-off read 347 ps against the
# 320 ps limit at the far loads of a scan-enable net of the grade lane that the flow read at
# 176 ps (run r49). Sign-off's electrical check of the routed layout lists the pins over the
# slew or capacitance limit. On each net with such a pin, the loads within eco_repeater_reach
# of a load over the slew limit, or else the half of the loads furthest from a driver over the
# capacitance limit, get a repeater halfway between the driver and them, so that each half of
# the wire carries about a quarter of its delay.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc sta_pin_of {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set over {}
set channel [open $::env(ECO_ELECTRICAL)]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] kind pin
  if {$kind ni {slew capacitance}} {
    error "hold_eco: unread line in $::env(ECO_ELECTRICAL): $line"
  }
  set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
  if {[llength $sta_pin] != 1} {
    error "hold_eco: no single pin $pin"
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  dict lappend over [[$iterm getNet] getName] [list $kind $iterm]
}
close $channel

set repeaters 0
dict for {name entries} $over {
  set net [[block] findNet $name]
  set driver {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver $other }
  }
  if {$driver eq {}} {
    error "hold_eco: net $name over the limits has no driver in the block"
  }
  lassign [centre [$driver getInst]] driver_x driver_y
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} { lappend loads $other }
  }
  set chosen {}
  foreach entry $entries {
    lassign $entry kind iterm
    if {$kind ne "slew"} continue
    lassign [centre [$iterm getInst]] x y
    foreach other $loads {
      lassign [centre [$other getInst]] other_x other_y
      if {hypot($other_x - $x, $other_y - $y) <= $eco_repeater_reach * $dbu && $other ni $chosen} {
        lappend chosen $other
      }
    }
  }
  if {![llength $chosen]} {
    set ranked {}
    foreach other $loads {
      lassign [centre [$other getInst]] other_x other_y
      lappend ranked [list [expr {hypot($other_x - $driver_x, $other_y - $driver_y)}] $other]
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set chosen [lmap pair [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] { lindex $pair 1 }]
  }
  set sum_x 0
  set sum_y 0
  foreach other $chosen {
    lassign [centre [$other getInst]] other_x other_y
    set sum_x [expr {$sum_x + $other_x}]
    set sum_y [expr {$sum_y + $other_y}]
  }
  set location [list [expr {($driver_x + $sum_x / [llength $chosen]) / 2.0 / $dbu}] \
    [expr {($driver_y + $sum_y / [llength $chosen]) / 2.0 / $dbu}]]
  lappend touched $name
  set buffer [insert_buffer -buffer_cell $eco_repeater_cell -load_pins [lmap other $chosen { sta_pin_of $other }] \
    -location $location -buffer_name repeater$index -net_name repeater_net_$index]
  set inst [sta::sta_to_db_inst $buffer]
  if {[$inst getName] ne "repeater$index"} {
    $inst rename repeater$index
  }
  lappend inserted $inst
  lappend touched [[[$inst findITerm Y] getNet] getName]
  puts [format "hold ECO: net %s (%s) gets repeater%d for %d of its %d loads at (%.1f, %.1f)" $name \
    [join [lsort -unique [lmap entry $entries { lindex $entry 0 }]] ", "] $index [llength $chosen] [llength $loads] {*}$location]
  incr index
  incr repeaters
}
puts "hold ECO: $repeaters repeaters"

proc chain_length {slack} {
  global eco_hold_margin eco_hold_cell_ps
  expr {max(1, int(ceil(($eco_hold_margin - $slack) / $eco_hold_cell_ps)))}
}

# ENDS WITH ROOM FOR SETUP
set short_of_setup {}
foreach pin [lsort [dict keys $hold_slack]] {
  set slack [dict get $hold_slack $pin]
  if {[dict exists $setup_slack $pin] && [dict get $setup_slack $pin] < $setup_guard_ps} {
    dict set short_of_setup $pin $slack
    continue
  }
  set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
  if {[llength $sta_pin] != 1} {
    error "hold_eco: no single pin $pin"
  }
  set names [insert_chain $sta_pin [chain_length $slack]]
  puts [format "hold ECO: %s at %.2f ps gets %s" $pin $slack [join $names " "]]
}

# ENDS WITHOUT ROOM FOR SETUP
# Where the end itself has too little setup slack, the short path often reaches it through a
# branch that the long path does not take (the lane's out_tready joins its flags' logic at two
# depths). The chain then goes before the input pin nearest the end, on the worst hold path of
# the fast corner, whose setup slack at the slow corner keeps eco_setup_guard after the chain,
# and the end is timed again for its next path, a few rounds at most.
set skipped 0
dict for {pin slack} $short_of_setup {
  set sta_end [get_pins [string map {[ \\[ ] \\]} $pin]]
  if {[llength $sta_end] != 1} {
    error "hold_eco: no single pin $pin"
  }
  for {set round 1} {$round <= 4} {incr round} {
    set path [lindex [find_timing_paths -to $sta_end -path_delay min -corner fast] 0]
    set slack [expr {[get_property $path slack]}]
    if {$slack >= $eco_hold_margin} break
    set count [chain_length $slack]
    set chosen {}
    foreach point [lreverse [lrange [get_property $path points] 0 end-1]] {
      set candidate [get_property $point pin]
      if {[get_property $candidate direction] ne "input" || [get_property $candidate is_port]} continue
      set room [expr {[get_property $candidate slack_max] - $count * $eco_hold_cell_slow_ps}]
      if {$room >= $setup_guard_ps} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq {}} break
    set names [insert_chain $chosen $count]
    puts [format "hold ECO: %s at %.2f ps gets %s before %s" $pin $slack [join $names " "] [get_full_name $chosen]]
  }
  set path [lindex [find_timing_paths -to $sta_end -path_delay min -corner fast] 0]
  set slack [expr {[get_property $path slack]}]
  if {$slack < $eco_hold_margin} {
    puts [format "hold ECO: %s left at %.2f ps, since no pin on its path has room for setup" $pin $slack]
    incr skipped
  }
}
puts "hold ECO: [llength $inserted] buffers, $skipped ends left for setup"

# Only the new cells move: the others are locked while the placer legalizes
set unlocked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $inserted} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach name [lsort -unique $touched] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1]
detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt {*}$route_args

# Nets that the router still reports lose their wires and are routed again, twice at most
for {set round 1} {$round <= 2} {incr round} {
  set names {}
  set channel [open $::env(BUILD_DIR)/eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {![string match *srcs:* $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
  }
  close $channel
  puts "ECO route repair round $round: [llength $names] nets"
  if {![llength $names]} break
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/eco_drc.rpt {*}$route_args
}
write_stage eco
