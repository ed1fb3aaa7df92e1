set ::env(FROM_STAGE) final
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef

# LEF ABSTRACT
# The top's grid analysis draws a block's supply current at the middle of each pin shape, so a
# strap written as one shape across the whole partition took the current of its whole length at
# one point, and the top's drop gathered in the middle of the die. Each supply strap on the pin
# layer is written as abutting pieces at the pitch of the M5 straps beneath it, where the current
# leaves it; the metal is the same.
set supply_pin_layer M6
set supply_pin_segment 2.16
proc split_supply_pins {lef_file layer segment} {
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set pin ""
  set current_layer ""
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
      set current_layer $name
    }
    if {$pin in {VDD VSS} && $current_layer eq $layer
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
        && $x1 - $x0 > 2 * $segment} {
      set x $x0
      while {$x < $x1 - 1e-6} {
        set next [expr {min($x1, (floor($x / $segment + 1e-6) + 1) * $segment)}]
        if {$x1 - $next < $segment / 2} {
          set next $x1
        }
        lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $x $y0 $next $y1]
        incr pieces
        set x $next
      }
      continue
    }
    lappend out $line
  }
  if {!$pieces} {
    error "split_supply_pins: no supply strap on $layer in $lef_file"
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "supply pin pieces on $layer: $pieces"
}
# Written with the slow functional view; the layout is the same at every corner and mode
set corner $::env(VIEW_CORNER)
set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$corner eq "slow" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$design.lef
  if {$level_kind eq "partition"} {
    split_supply_pins $::env(BUILD_DIR)/$design.lef $supply_pin_layer $supply_pin_segment
  }
}

# TIMING VIEW
report_worst_slack -max
report_worst_slack -min
if {$view_mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(BUILD_DIR)/$design.$corner.lib
} else {
  write_timing_model -library_name ${design}_${corner}_$view_mode -cell_name $design \
    $::env(BUILD_DIR)/$design.$corner.$view_mode.lib
}
