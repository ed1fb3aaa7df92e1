# Worst setup slack of each path class of a level, at one stage of its layout.
# Environment: the layout's (LEVEL, FLOW_DIR, PLATFORM_DIR, BUILD_ROOT, BUILD_DIR, SDC_FILE),
# FROM_STAGE (the database to read), CLASS_OUTPUT (the report) and, after routing, CLASS_SPEF.
# Placement is timed as the flow times it there (ideal clocks, estimated parasitics), later
# stages with the tree propagated. Each class names its start and end points; a class whose
# points match nothing, or that has no constrained path, fails the run.
source $::env(FLOW_DIR)/common/open.tcl

if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set parasitics extracted
} elseif {$::env(FROM_STAGE) in {grt route final}} {
  estimate_parasitics -global_routing
  set parasitics global_route
} else {
  estimate_parasitics -placement
  set parasitics placement
}
# Once the tree stands, the constraints are read again, after the parasitics, so that port
# budgets count from the registers' mean clock arrival on these wires, as sign-off counts them
# (read before the extracted parasitics, the lane's worst output port read 5.3 ps worse, run r37)
if {$::env(FROM_STAGE) in {cts grt route final}} {
  set ::clock_tree_built 1
  read_level_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# POINTS
# ports PATTERN: ports; regs PATTERN: register clock pins (start) or data pins (end) of instances
# whose names match; macros: every SRAM macro instance; all: no restriction
proc class_points {spec side} {
  lassign $spec kind pattern
  switch -- $kind {
    ports { set points [get_ports -quiet $pattern] }
    regs {
      set points {}
      foreach cell $::registers {
        set name [get_full_name $cell]
        foreach one $pattern {
          if {[string match $one $name]} { lappend points $cell; break }
        }
      }
    }
    macros {
      set points {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend points [get_cells [$inst getName]] }
      }
    }
    all { return all }
    default { error "unknown point kind $kind" }
  }
  if {![llength $points]} { return {} }
  return $points
}

set registers [all_registers -cells]

source [file dirname [info script]]/classes.tcl

if {![info exists classes($design)]} { error "no path classes for $design" }
set channel [open $::env(CLASS_OUTPUT) w]
puts $channel [format "# %s at %s, parasitics %s; setup slack in ps, worst path of each class" $design $::env(FROM_STAGE) $parasitics]
puts $channel [format "%-18s %10s  %s" class slack_ps "startpoint -> endpoint"]
set failures 0
set details {}
foreach class $classes($design) {
  lassign $class name from to
  set options {}
  set from_points [class_points $from from]
  set to_points [class_points $to to]
  if {$from_points eq {} || $to_points eq {}} {
    puts $channel [format "%-18s %10s  %s" $name - "FAIL: no points match"]
    incr failures
    continue
  }
  if {$from_points ne "all"} { lappend options -from $from_points }
  if {$to_points ne "all"} { lappend options -to $to_points }
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
  if {![llength $paths]} {
    puts $channel [format "%-18s %10s  %s" $name - "FAIL: no constrained path"]
    incr failures
    continue
  }
  # One path for each path group (clock): the class's worst is the least of them
  set path [lindex $paths 0]
  foreach candidate $paths {
    if {[$candidate slack] < [$path slack]} { set path $candidate }
  }
  set slack [expr {[$path slack] * 1e12}]
  if {abs($slack) > 1e6} {
    puts $channel [format "%-18s %10s  %s" $name - "FAIL: unconstrained"]
    incr failures
    continue
  }
  set start [get_full_name [$path startpoint]]
  set end [get_full_name [$path endpoint]]
  puts $channel [format "%-18s %10.1f  %s -> %s" $name $slack $start $end]
  lappend details $name $options
}
puts $channel ""
foreach {name options} $details {
  puts $channel "## $name"
  close $channel
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} {*}$options >> $::env(CLASS_OUTPUT)
  set channel [open $::env(CLASS_OUTPUT) a]
}
close $channel
if {$failures} {
  puts "FAIL path classes: $failures classes without a timed path"
  exit 1
}
puts "path classes: [llength $classes($design)] classes written to $::env(CLASS_OUTPUT)"
