# Hold-repair cells of a routed level by endpoint class. Reads HOLD_INPUT (a database), writes
# HOLD_REPORT, and fails on a database without cells or on a repair cell it cannot class.
read_db $::env(HOLD_INPUT)
set block [ord::get_db_block]
set hold_pattern {^hold[0-9]+$}
set port_buffer_pattern {^(input|output)[0-9]+$}

proc is_hold {inst} {
  regexp $::hold_pattern [$inst getName]
}

proc is_port_buffer {inst} {
  regexp $::port_buffer_pattern [$inst getName]
}

proc port_group {name} {
  regsub {\[[0-9]+\]$} $name {} name
  regsub {_[0-9]+$} $name {} name
  return $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# SOURCE OF A REPAIR CHAIN
# Back through repair cells and port buffers to a port or a driving cell
proc chain_source {inst} {
  set seen {}
  while {1} {
    set net [input_net $inst]
    if {$net eq "NULL"} { return "none" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [port_group [$bterm getName]]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "none" }
    if {([is_hold $driver] || [is_port_buffer $driver]) && $driver ni $seen} {
      lappend seen $driver
      set inst $driver
      continue
    }
    return "cell [[$driver getMaster] getName]"
  }
}

# ENDPOINTS OF A REPAIR CHAIN
# Forward through repair cells and port buffers to ports, macro pins and register pins
proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current in $seen} continue
    lappend seen $current
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend sinks "port [port_group [$bterm getName]]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_hold $sink] || [is_port_buffer $sink]} {
        lappend queue $sink
      } elseif {[[$sink getMaster] isBlock]} {
        lappend sinks "macro [[$sink getMaster] getName]"
      } else {
        lappend sinks "pin [[$iterm getMTerm] getName] [[$sink getMaster] getName]"
      }
    }
  }
  return $sinks
}

# CLASSES
# A partition's pin counts as a port group at the top, so the class names where the delay was paid.
proc endpoint_class {source sinks} {
  foreach sink $sinks {
    if {[string match "port *" $sink]} { return "output [lindex $sink 1]" }
  }
  foreach sink $sinks {
    if {[string match "macro *" $sink] && [string match "*siit_*" $sink]} { return "partition [lindex $sink 1]" }
  }
  foreach sink $sinks {
    if {[string match "macro *" $sink]} { return "SRAM inputs" }
  }
  if {[string match "port *" $source]} { return "input [lindex $source 1]" }
  foreach sink $sinks {
    if {[lindex $sink 0] eq "pin" && [lindex $sink 1] in {SI SE}} { return "scan" }
  }
  foreach sink $sinks {
    if {[lindex $sink 0] eq "pin"} { return "register to register" }
  }
  return ""
}

set classes {}
set kinds {}
set total 0
set placed 0
set unclassed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr placed
  if {![is_hold $inst]} continue
  incr total
  set class [endpoint_class [chain_source $inst] [chain_sinks $inst]]
  if {$class eq ""} {
    puts "ERROR: repair cell [$inst getName] has no endpoint"
    incr unclassed
    continue
  }
  dict incr classes $class
  dict incr kinds [$master getName]
}

if {!$placed} {
  error "hold_breakdown: no placed cells in $::env(HOLD_INPUT)"
}
set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-40s %8s %7s" "class" "cells" "share"]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
  puts $report [format "%-40s %8d %6.2f%%" $class $count [expr {100.0 * $count / $placed}]]
}
puts $report [format "%-40s %8d %6.2f%%" "all hold-repair cells" $total [expr {100.0 * $total / $placed}]]
puts $report [format "%-40s %8d" "placed cells (no fill or taps)" $placed]
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts $report [format "kind %-35s %8d" $kind $count]
}
close $report
puts [exec cat $::env(HOLD_REPORT)]
if {$unclassed} {
  error "hold_breakdown: $unclassed repair cells without an endpoint"
}
