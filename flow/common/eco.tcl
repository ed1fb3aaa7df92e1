set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/load.tcl
set stage_start [clock seconds]
file delete $::env(BUILD_DIR)/eco.rpt

# A0 DATABASE
# The routed A0 layout is only read; the change is written to BUILD_DIR, which must be elsewhere
set start_db $::env(ECO_START)
if {[file normalize [file dirname $start_db]] eq [file normalize $::env(BUILD_DIR)]} {
  error "the change would overwrite its start $start_db"
}
read_db $start_db
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
if {[llength $signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc plain {name} { string map {\\ {}} $name }

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REGISTER RECORD
# Synthesis tells for each register bit its instance, its output pin and whether that pin gives
# the value or its complement. The scan swap keeps names and pins.
set record {}
set channel [open $::env(ECO_RECORD)]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line \t] source fate instance pin polarity
  dict set record $source [list $fate $instance $pin $polarity]
}
close $channel
if {![dict size $record]} {
  error "register record $::env(ECO_RECORD) is empty"
}

set instances_by_name {}
foreach inst [[block] getInsts] {
  dict set instances_by_name [plain [$inst getName]] $inst
}

# Instance, output pin and polarity of one register bit, by its RTL name
proc register_bit {source} {
  if {![dict exists $::record $source]} {
    error "register $source is not in the register record"
  }
  lassign [dict get $::record $source] fate instance pin polarity
  if {$fate ne "kept" || $polarity ni {same inverted}} {
    error "register $source is $fate with pin $pin and polarity $polarity; the change needs a kept register"
  }
  if {![dict exists $::instances_by_name $instance]} {
    error "register $source: no instance $instance in $::start_db"
  }
  set inst [dict get $::instances_by_name $instance]
  if {[$inst findITerm $pin] eq "NULL" || [$inst findITerm D] eq "NULL"} {
    error "register $source: [[$inst getMaster] getName] has no pin $pin or D"
  }
  list $inst $pin [expr {$polarity eq "inverted"}]
}

# SIGNALS
# A signal is a value of the RTL. Each of its literals is a net that carries it, or its
# complement where inverted is 1. A scope prefixes the signal and net names of one copy of a
# change, such as a bank, so that functions name signals without it.
set literals {}
set signal_places {}
set node_signals {}
set eco_scope ""

proc eco_scope {scope} { set ::eco_scope $scope }

proc scoped {signal} { expr {$::eco_scope eq "" ? $signal : "$::eco_scope.$signal"} }

proc bare {signal} { lindex [split $signal .] end }

proc add_literal {signal net inverted place} {
  dict lappend ::literals $signal [list $net $inverted]
  if {![dict exists $::signal_places $signal]} {
    dict set ::signal_places $signal $place
  }
}

proc polarities {signal} {
  lsort -unique [lmap literal [dict get $::literals $signal] { lindex $literal 1 }]
}

# A register's stored value as a signal, from the net of its output pin
proc eco_register {signal source} {
  lassign [register_bit $source] inst pin inverted
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "register $source drives nothing from $pin"
  }
  add_literal [scoped $signal] $net $inverted [centre $inst]
}

# CELL FUNCTIONS
# Each spare master's function from its Liberty, as a proc of its input pins
set cell_functions {}
proc cell_function {master} {
  if {[dict exists $::cell_functions $master]} {
    return [dict get $::cell_functions $master]
  }
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  set inputs {}
  set outputs {}
  if {$lib_cell ne ""} {
    foreach pin [get_lib_pins -of_objects $lib_cell] {
      set name [get_property $pin name]
      switch [get_property $pin direction] {
        input  { lappend inputs $name }
        output { lappend outputs $name [get_property $pin function] }
      }
    }
  }
  # Combinational cells of one output only: a register's function names its state
  set usable [expr {[llength $outputs] == 2 && [llength $inputs] > 0
    && [regexp {^[A-Za-z0-9_!*+^() ]+$} [lindex $outputs 1]]
    && [[[ord::get_db] findMaster $master] getType] eq "CORE"}]
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} [lindex $outputs 1]] {
    if {$name ni $inputs} { set usable 0 }
  }
  if {$usable} {
    set body [string map {* && + ||} [lindex $outputs 1]]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
    proc cell_$master $inputs "expr {($body) ? 1 : 0}"
    set entry [list $inputs [lindex $outputs 0]]
  } else {
    set entry {}
  }
  dict set ::cell_functions $master $entry
  return $entry
}

# MATCHING
# A node is a function of up to four signals. For a master, every pin takes a literal of one of
# the signals or stays on its tie (low), and the assignment whose truth table gives the function,
# or its complement where the node's polarity is free, with the fewest spare pins wins.
proc truth_table {signals function} {
  set rows {}
  set count [llength $signals]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    set values {}
    for {set index 0} {$index < $count} {incr index} {
      lappend values [expr {($row >> $index) & 1}]
    }
    lappend rows [expr {[apply [list $signals [list expr $function]] {*}$values] ? 1 : 0}]
  }
  return $rows
}

set match_cache {}
proc match_master {master table available want} {
  set key [list $master $table $available $want]
  if {[dict exists $::match_cache $key]} {
    return [dict get $::match_cache $key]
  }
  set best {}
  set function [cell_function $master]
  if {[llength $function]} {
    lassign $function inputs
    set count [llength $available]
    set rows [llength $table]
    # Each option is {signal inverted} or {} for the tie, with its column of values
    set options [list [list {} [lrepeat $rows 0]]]
    for {set index 0} {$index < $count} {incr index} {
      foreach inverted [lindex $available $index] {
        set column {}
        for {set row 0} {$row < $rows} {incr row} {
          lappend column [expr {(($row >> $index) & 1) ^ $inverted}]
        }
        lappend options [list [list $index $inverted] $column]
      }
    }
    set complement [lmap value $table { expr {!$value} }]
    set total [expr {[llength $options] ** [llength $inputs]}]
    for {set number 0} {$number < $total} {incr number} {
      set rest $number
      set picked {}
      foreach pin $inputs {
        lappend picked [lindex $options [expr {$rest % [llength $options]}]]
        set rest [expr {$rest / [llength $options]}]
      }
      set output {}
      for {set row 0} {$row < $rows} {incr row} {
        lappend output [cell_$master {*}[lmap option $picked { lindex $option 1 $row }]]
      }
      if {$output eq $table && $want in {any 0}} {
        set inverted 0
      } elseif {$output eq $complement && $want in {any 1}} {
        set inverted 1
      } else {
        continue
      }
      set used [lsort -unique [lmap option $picked { lindex $option 0 0 }]]
      set extra [expr {[llength $inputs] - [llength [lsearch -all -inline -not $used {}]]}]
      if {$best eq "" || $extra < [lindex $best 0]} {
        set best [list $extra $inverted [lmap pin $inputs option $picked { list $pin [lindex $option 0] }]]
      }
    }
  }
  dict set ::match_cache $key $best
  return $best
}

# PLACING A NODE
# The nearest free spare that can give the node wins, each pin beyond one for each signal
# (doubled, tied or taking both literals) counting as 5 um more. Distances count from the middle
# of the drivers of the node's signals and of its load.
set spare_reach 50.0
set pin_penalty 5.0
set spare_masters {}
set used_spares {}
set touched_nets {}
set node_lines {}

proc spare_masters {} {
  if {![llength $::spare_masters]} {
    set ::spare_masters [lsort -unique [lmap spare $::spare_cells { lindex $spare 1 }]]
  }
  return $::spare_masters
}

proc available_of {signals} {
  lmap signal $signals { polarities $signal }
}

proc realizable {table available want} {
  foreach master [spare_masters] {
    if {[llength [match_master $master $table $available $want]]} { return 1 }
  }
  return 0
}

proc touch {net} { dict set ::touched_nets [$net getName] 1 }

proc place_node {name signals function want load_place} {
  foreach signal $signals {
    if {![dict exists $::literals $signal]} {
      error "node $name: signal $signal has no net"
    }
  }
  if {[llength $signals] > 4} {
    error "node $name has more than four signals"
  }
  set table [truth_table [lmap signal $signals { bare $signal }] $function]

  # Complements of the fewest signals that make the node fit one spare
  set available [available_of $signals]
  if {![realizable $table $available $want]} {
    # Nodes of the change come first, because one complement of a node tends to serve many
    set single {}
    foreach signal $signals {
      if {[llength [polarities $signal]] != 1} continue
      if {[dict exists $::node_signals $signal]} {
        set single [linsert $single 0 $signal]
      } else {
        lappend single $signal
      }
    }
    set chosen ""
    for {set size 1} {$size <= [llength $single] && $chosen eq ""} {incr size} {
      foreach subset [combinations $single $size] {
        set trial [lmap signal $signals {
          expr {$signal in $subset ? {0 1} : [polarities $signal]}
        }]
        if {[realizable $table $trial $want]} {
          set chosen $subset
          break
        }
      }
    }
    if {$chosen eq ""} {
      error "node $name: no spare master gives $function"
    }
    foreach signal $chosen {
      complement $signal
    }
    set available [available_of $signals]
  }

  # Target and the nearest spare
  set points [lmap signal $signals { dict get $::signal_places $signal }]
  if {$load_place ne ""} { lappend points $load_place }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set best {}
  foreach candidate [free_spares $x $y [spare_masters] $::spare_reach] {
    lassign $candidate distance inst master
    set match [match_master $master $table $available $want]
    if {![llength $match]} continue
    set cost [expr {$distance + $::pin_penalty * [lindex $match 0]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $distance $inst $master $match]
    }
  }
  if {$best eq ""} {
    error [format "node %s: no free spare gives %s within %.0f um of %.1f %.1f" $name $function $::spare_reach $x $y]
  }
  lassign $best cost distance inst master match
  lassign $match extra inverted pins

  # Connections: inputs leave the tie for their nets, the output gets a net of its own
  set net_name eco_[string map {. _} $name]
  if {[[block] findNet $net_name] ne "NULL"} {
    error "net $net_name exists already"
  }
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set wiring {}
  foreach pair $pins {
    lassign $pair pin option
    if {$option eq ""} {
      lappend wiring "$pin=tie"
      continue
    }
    lassign $option index literal_inverted
    set signal [lindex $signals $index]
    foreach literal [dict get $::literals $signal] {
      if {[lindex $literal 1] == $literal_inverted} {
        set net [lindex $literal 0]
        break
      }
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    lappend wiring "$pin=[expr {$literal_inverted ? "!" : ""}][bare $signal]"
  }
  set out_net [odb::dbNet_create [block] $net_name]
  set output [lindex [cell_function $master] 1]
  [$inst findITerm $output] connect $out_net
  touch $out_net
  $inst setDoNotTouch $keep
  lappend ::used_spares $inst
  lappend ::node_lines [format "%-26s %-22s %-16s %5.1f um  %-40s %s%s" $name [$inst getName] \
    [regsub {_ASAP7_75t_[A-Z]+$} $master {}] $distance [join $wiring " "] [expr {$inverted ? "!" : ""}] $net_name]
  list $out_net $inverted [spare_centre $inst]
}

proc combinations {items size} {
  if {$size == 0} { return [list {}] }
  set found {}
  for {set index 0} {$index <= [llength $items] - $size} {incr index} {
    foreach rest [combinations [lrange $items [expr {$index + 1}] end] [expr {$size - 1}]] {
      lappend found [concat [list [lindex $items $index]] $rest]
    }
  }
  return $found
}

# A second literal of a signal, of the polarity that it lacks
proc complement {signal} {
  set have [polarities $signal]
  if {[llength $have] != 1} return
  lassign [place_node ${signal}_inv [list $signal] "\$[bare $signal]" [expr {1 - $have}] ""] net inverted place
  add_literal $signal $net $inverted $place
}

# A new signal from a function of others; polarity 0 or 1 is preferred where a spare can give it
proc eco_gate {name signals function {polarity any}} {
  set signals [lmap signal $signals { scoped $signal }]
  set name [scoped $name]
  set table [truth_table [lmap signal $signals { bare $signal }] $function]
  set want any
  if {$polarity ne "any" && [realizable $table [available_of $signals] $polarity]} {
    set want $polarity
  }
  lassign [place_node $name $signals $function $want ""] net inverted place
  add_literal $name $net $inverted $place
  dict set ::node_signals $name 1
}

# The next state of a register bit: the node drives its D pin, whose old net loses it
set changed_registers {}
proc eco_next_state {source signals function} {
  lassign [register_bit $source] inst pin inverted
  set signals [lmap signal $signals { scoped $signal }]
  # A QN pin that gives the value means the register stores its complement
  set stored_inverted [expr {$inverted ^ ($pin eq "QN")}]
  lassign [place_node [scoped next_[regsub -all {[^A-Za-z0-9]+} $source _]] $signals $function \
    $stored_inverted [centre $inst]] net
  set data [$inst findITerm D]
  set old [$data getNet]
  if {$old eq "NULL"} {
    error "register $source has no net on D"
  }
  touch $old
  $data disconnect
  $data connect $net
  lappend ::changed_registers $inst
}

# A0 STATE
# Cells with their places, every signal pin's net, and the clock nets with their wires, so that
# the change can be held to spares and the router to the touched nets
proc instance_state {} {
  set state {}
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc connections {} {
  set state {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      dict set state [list $inst [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $state
}

# Nets from each clock source through buffers, inverters and clock gates, up to the pins of
# registers and macros
proc clock_nets {} {
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set term [[block] findBTerm $name]
      if {$term eq "NULL"} { set term [[block] findITerm $name] }
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "clock [get_name $clock]: no net at its source $name"
      }
      lappend queue [$term getNet]
    }
  }
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set outputs [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }]
      if {[[$inst getMaster] isBlock] || [lsearch -regexp [lmap out $outputs { [$out getMTerm] getName }] {^QN?$}] >= 0} continue
      foreach out $outputs {
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  dict keys $found
}

# Shapes of a net's wire, sorted, so that two states of one net compare as text
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  join [lsort $shapes] ";"
}

set a0_instances [instance_state]
set a0_connections [connections]
set clock_net_names [clock_nets]
set a0_wires {}
foreach net [[block] getNets] {
  dict set a0_wires [$net getName] [wire_signature $net]
}
puts "A0: [dict size $a0_instances] instances, [llength $clock_net_names] clock nets"

# CHANGE
# The level's script connects the spares inside a session of incremental global routing
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -start_incremental
source $flow_dir/$::env(LEVEL)/eco.tcl
if {![llength $changed_registers]} {
  error "the change connects no register"
}
puts "NODES"
puts [join $node_lines \n]

# Only the used spares' pins and the changed registers' D pins may have another net
set allowed {}
foreach inst $used_spares { dict set allowed $inst 1 }
set rewired 0
dict for {key net} [connections] {
  lassign $key inst pin
  set before [expr {[dict exists $a0_connections $key] ? [dict get $a0_connections $key] : "(none)"}]
  if {$before eq $net} continue
  incr rewired
  if {!([dict exists $allowed $inst] || ($inst in $changed_registers && $pin eq "D"))} {
    error "[$inst getName]/$pin moved from net $before to $net, outside the spares and changed registers"
  }
}
foreach name $clock_net_names {
  if {[dict exists $touched_nets $name]} {
    error "the change touches clock net $name"
  }
}
puts [format "change: %d spares, %d registers, %d pins rewired, %d nets touched" \
  [llength $used_spares] [llength $changed_registers] $rewired [dict size $touched_nets]]

# ROUTING
# The touched nets lose their wires and are routed again, and other wires stay. Antennas are
# cured by metal alone, because a repeater would be a new cell.
foreach name [dict keys $touched_nets] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The router may move sound wires to make way, so the clock nets are held for the route and
# given back their A0 marks after it
set clock_hold {}
foreach name $clock_net_names {
  set net [[block] findNet $name]
  lappend clock_hold [list $net [$net isDoNotTouch] [$net getWireType]]
  $net setDoNotTouch 1
  $net setWireType FIXED
}
set route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer -bridge_antennas -verbose 1]
set drc_report $::env(BUILD_DIR)/eco_drc.rpt
detailed_route -output_drc $drc_report {*}$route_args

proc violations {report} {
  set count 0
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
    if {![string match *srcs:* $line]} continue
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      if {$name ni {VDD VSS} && $name ni $names} { lappend names $name }
    }
  }
  close $channel
  list $count $names
}

# Nets that the router's report names are routed again, twice at most, clock nets never
for {set round 1} {$round <= 2} {incr round} {
  lassign [violations $drc_report] count names
  puts "route repair round $round: $count violations on [llength $names] nets"
  if {!$count} break
  foreach name $names {
    if {$name in $clock_net_names} {
      error "router violation on clock net $name"
    }
  }
  global_route -start_incremental
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL"} continue
    dict set touched_nets $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report {*}$route_args
}
lassign [violations $drc_report] drc_count
puts "router violations: $drc_count"
foreach hold $clock_hold {
  lassign $hold net dont_touch wire_type
  $net setDoNotTouch $dont_touch
  $net setWireType $wire_type
}
set wiring_faults [check_wiring]
set antenna_faults [check_antennas]

# CHECKS
# No cell added, removed, moved, resized or given another Vt, no clock net rewired or rerouted,
# a clean route, and at least 3% of the cell area left in unused spares
set faults {}
if {$drc_count} {
  lappend faults "$drc_count router violations left, see $drc_report"
}
if {$wiring_faults} {
  lappend faults "$wiring_faults wiring faults"
}
if {$antenna_faults} {
  lappend faults "$antenna_faults antenna violations"
}
set now [instance_state]
dict for {name state} $now {
  if {![dict exists $a0_instances $name]} {
    lappend faults "instance $name added"
  } elseif {[dict get $a0_instances $name] ne $state} {
    lappend faults "instance $name changed from [dict get $a0_instances $name] to $state"
  }
}
dict for {name state} $a0_instances {
  if {![dict exists $now $name]} { lappend faults "instance $name removed" }
}
foreach name $clock_net_names {
  if {[[block] findNet $name] eq "NULL"} {
    lappend faults "clock net $name removed"
  }
}

# Wires that differ from A0: the touched nets', and any that the router moved to make way
set moved_nets {}
foreach net [[block] getNets] {
  set name [$net getName]
  set after [wire_signature $net]
  set before [expr {[dict exists $a0_wires $name] ? [dict get $a0_wires $name] : ""}]
  if {$before eq $after || [dict exists $touched_nets $name]} continue
  if {$name in $clock_net_names} {
    set before [split $before ";"]
    set after [split $after ";"]
    set gone [lmap shape $before { expr {$shape in $after ? [continue] : $shape} }]
    set new [lmap shape $after { expr {$shape in $before ? [continue] : $shape} }]
    lappend faults "clock net $name rerouted: [llength $gone] of [llength $before] shapes gone ([lrange $gone 0 2]), [llength $new] new ([lrange $new 0 2])"
  } else {
    lappend moved_nets $name
  }
}
puts "wires: [dict size $touched_nets] touched nets routed again, [llength $moved_nets] other nets moved by the router"

set cell_area 0.0
set unused_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_[0-9]+_(tie|[0-9]+)$} [$inst getName] -> serial]} continue
  # A tie counts while it feeds spares alone
  set unused 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      if {$serial ne "tie" || ![regexp {^spare_[0-9]+_} [[$load getInst] getName]]} { set unused 0 }
    }
  }
  if {$unused} { set unused_area [expr {$unused_area + $area}] }
}
set spare_share [expr {100.0 * $unused_area / $cell_area}]
set spare_line [format "unused spares %.1f um2, %.2f%% of %.1f um2 cell area (at least 3%%)" $unused_area $spare_share $cell_area]
puts $spare_line
if {$spare_share < 3.0} {
  lappend faults $spare_line
}
if {[llength $faults]} {
  puts [join [lrange $faults 0 49] \n]
  error "[llength $faults] faults in the metal-only change"
}
puts "checks: [dict size $now] instances as in A0, [llength $clock_net_names] clock nets as in A0"

# DATABASE AND NETLIST
write_stage final

# PARASITICS AND REPORTS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set report_stage final
source $flow_dir/common/report.tcl

# CHANGED PATHS
# Setup at the slow corner and hold at the fast one, into each changed register's D pin
proc worst_into {pin args} {
  set path [lindex [find_timing_paths -to $pin {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path into [get_full_name $pin]"
  }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]]
}

set timing_lines {}
set worst_setup {}
set worst_hold {}
foreach inst $changed_registers {
  set pin [get_pins [list [$inst getName]/D]]
  lassign [worst_into $pin -path_delay max -scenes slow] setup setup_from
  lassign [worst_into $pin -path_delay min -scenes fast] hold hold_from
  lappend timing_lines [format "%-44s %8.1f %8.1f  %s" [plain [$inst getName]] $setup $hold $setup_from]
  if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} { set worst_setup [list $setup $pin] }
  if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} { set worst_hold [list $hold $pin] }
}

set channel [open $::env(BUILD_DIR)/eco.rpt w]
puts $channel "level              $design"
puts $channel "start              $start_db"
puts $channel "spares_used        [llength $used_spares]"
puts $channel "spares_left        [llength [lmap spare $spare_cells { expr {[spare_is_free [lindex $spare 0]] ? 1 : [continue]} }]]"
puts $channel "registers_changed  [llength $changed_registers]"
puts $channel "nets_rerouted      [dict size $touched_nets]"
puts $channel "nets_moved         [llength $moved_nets]"
puts $channel "router_violations  $drc_count"
puts $channel "wiring_faults      $wiring_faults"
puts $channel "antenna_faults     $antenna_faults"
puts $channel [format "spare_share_pct    %.2f" $spare_share]
puts $channel [format "worst_setup_ps     %.1f" [lindex $worst_setup 0]]
puts $channel [format "worst_hold_ps      %.1f" [lindex $worst_hold 0]]
puts $channel [format "design_setup_ps    %.1f" [sta::worst_slack -max]]
puts $channel [format "design_hold_ps     %.1f" [sta::worst_slack -min]]
puts $channel "run_s              [expr {[clock seconds] - $stage_start}]"
puts $channel ""
puts $channel $spare_line
puts $channel ""
puts $channel "SPARES (node, spare, kind, distance from target, pins and output net, where ! marks a complement)"
puts $channel [join $node_lines \n]
puts $channel ""
puts $channel "NETS MOVED BY THE ROUTER"
puts $channel [join [lsort -dictionary $moved_nets] \n]
puts $channel ""
puts $channel "CHANGED REGISTERS (slack in ps: setup slow, hold fast; setup startpoint)"
puts $channel [join $timing_lines \n]
close $channel
report_checks -to [lindex $worst_setup 1] -path_delay max -scenes slow -format full_clock_expanded >> $::env(BUILD_DIR)/eco.rpt
report_checks -to [lindex $worst_hold 1] -path_delay min -scenes fast -format full_clock_expanded >> $::env(BUILD_DIR)/eco.rpt
puts [join $timing_lines \n]
puts "eco stage: [expr {[clock seconds] - $stage_start}] s"
# Spares can't add delay cells, so a miss here needs another choice of spares
if {[lindex $worst_setup 0] < 0 || [lindex $worst_hold 0] < 0} {
  error [format "a changed register misses timing: setup %.1f ps, hold %.1f ps" [lindex $worst_setup 0] [lindex $worst_hold 0]]
}
