proc block {} { ord::get_db_block }

proc microns {dbu} { expr {$dbu / double([[block] getDbUnitsPerMicron])} }

proc dbu {microns} { expr {round($microns * [[block] getDbUnitsPerMicron])} }

# Instances of one master, in natural order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  lsort -dictionary $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Ports whose name, without a bit index, matches pattern; lowest index first
proc bus_bits {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set port [$bterm getName]
    regsub {\[[0-9]+\]$} $port {} base
    if {[string match $pattern $base]} {
      lappend found $port
    }
  }
  lsort -dictionary $found
}

# The bits of bus name that belong to one of count equal slices
proc bus_slice {name index count} {
  set bits [bus_bits $name]
  set width [expr {[llength $bits] / $count}]
  lrange $bits [expr {$index * $width}] [expr {($index + 1) * $width - 1}]
}

proc nearest_track {layer_name coordinate vertical} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$vertical} { set tracks [$grid getGridX] } else { set tracks [$grid getGridY] }
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(([dbu $coordinate] - $first) / double($step))}]
  set index [expr {max(0, min([llength $tracks] - 1, $index))}]
  microns [lindex $tracks $index]
}

# Spread ports evenly over part of one die edge, alternating between the given layers
proc place_ports {ports edge layers low high} {
  set count [llength $ports]
  if {!$count} return
  set die [[block] getDieArea]
  set step [expr {($high - $low) / double($count)}]
  set vertical [expr {$edge in {north south}}]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [nearest_track $layer [expr {$low + ($index + 0.5) * $step}] $vertical]
    switch $edge {
      west  { set location [list [microns [$die xMin]] $along] }
      east  { set location [list [microns [$die xMax]] $along] }
      south { set location [list $along [microns [$die yMin]]] }
      north { set location [list $along [microns [$die yMax]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Database, DEF and netlist of a stage; the netlist leaves out the well taps, which have no pins
proc write_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb
  write_def $::env(BUILD_DIR)/$stage.def
  write_verilog -remove_cells [get_lib_cells TAPCELL_*] $::env(BUILD_DIR)/$stage.v
}

# Optional step of the installed tools, kept out of the flow's own scripts
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
      puts "hook $hook"
      uplevel #0 [list source $hook]
    }
  }
}

# Supply wire boxes on one layer, each {xMin yMin xMax yMax}
proc supply_boxes {layer} {
  set boxes {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc boxes_touch {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}
}

# Signal pins that the supply straps cover move along their edge to the nearest free track of
# their layer, because a pin under a strap has no access point for the router
proc clear_pins_pass {} {
  set die [[block] getDieArea]
  set moved 0
  set cache {}
  set pin_boxes {}
  foreach layer [[ord::get_db_tech] getLayers] {
    dict set pin_boxes [$layer getName] {}
  }
  foreach bterm [[block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {![dict exists $cache [$layer getName]]} {
          dict set cache [$layer getName] [supply_boxes $layer]
        }
        set straps [dict get $cache [$layer getName]]
        # The technology gives spacing by tables, so a whole track pitch stands in for it
        set gap [expr {max([$layer getSpacing], [$layer getPitch])}]
        set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set vertical [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
        # The way in counts as part of the pin: a strap that ends short of the die edge still
        # shuts a pin in
        set reach [dbu 1.0]
        set inward [expr {$vertical ? [list [lindex $pin 0] [expr {[lindex $pin 1] - $reach}] [lindex $pin 2] [expr {[lindex $pin 3] + $reach}]] \
                                    : [list [expr {[lindex $pin 0] - $reach}] [lindex $pin 1] [expr {[lindex $pin 2] + $reach}] [lindex $pin 3]]}]
        if {![llength [lmap strap $straps { expr {[boxes_touch $inward $strap $gap] ? 1 : [continue]} }]]} continue
        set grid [[block] findTrackGrid $layer]
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set free {}
        for {set shift 1} {$shift < 100 && $free eq ""} {incr shift} {
          foreach sign {1 -1} {
            set offset [expr {$sign * $shift * $step}]
            set trial [expr {$vertical ? [list [expr {[lindex $pin 0] + $offset}] [lindex $pin 1] [expr {[lindex $pin 2] + $offset}] [lindex $pin 3]] \
                                       : [list [lindex $pin 0] [expr {[lindex $pin 1] + $offset}] [lindex $pin 2] [expr {[lindex $pin 3] + $offset}]]}]
            set way [expr {$vertical ? [list [lindex $trial 0] [expr {[lindex $trial 1] - $reach}] [lindex $trial 2] [expr {[lindex $trial 3] + $reach}]] \
                                     : [list [expr {[lindex $trial 0] - $reach}] [lindex $trial 1] [expr {[lindex $trial 2] + $reach}] [lindex $trial 3]]}]
            set blocked [lmap strap $straps { expr {[boxes_touch $way $strap $gap] ? 1 : [continue]} }]
            foreach other [dict get $pin_boxes [$layer getName]] {
              if {$other ne $pin && [boxes_touch $trial $other $gap]} { lappend blocked 1 }
            }
            if {![llength $blocked]} {
              set free $trial
              break
            }
          }
        }
        if {$free eq ""} {
          error "no free track near [$bterm getName] on [$layer getName]"
        }
        lassign $free x0 y0 x1 y1
        set x [microns [expr {$vertical ? ($x0 + $x1) / 2 : ($x0 < [$die xMin] + 1 ? [$die xMin] : [$die xMax])}]]
        set y [microns [expr {$vertical ? ($y0 < [$die yMin] + 1 ? [$die yMin] : [$die yMax]) : ($y0 + $y1) / 2}]]
        place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
        incr moved
      }
    }
  }
  return $moved
}

# Placing a pin snaps it to the track grid, which can land it by a strap again, so passes repeat
# until none moves
proc clear_pins_of_straps {} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moved [clear_pins_pass]
    puts "pins moved off supply straps, pass $pass: $moved"
    if {!$moved} return
  }
  error "pins still under supply straps after four passes"
}

# Extra hold on some output ports for this session only: {ports ps ...} in the level's setup
proc hold_port_extra {} {
  if {![info exists ::port_hold_extra]} return
  foreach {pattern extra} $::port_hold_extra {
    set_output_delay {*}$::core_outside -min -$extra [get_ports $pattern]
  }
}

# PORT BUFFERS
# The port buffer of each port that matches one of the patterns (the input buffer that the port
# drives, or the output buffer that drives it) becomes the given cell
proc port_buffer_cell {patterns cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "port_buffer_cells: no cell $cell" }
  set count 0
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set bterm [[block] findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
          $inst swapMaster $master
          incr count
        }
      }
    }
  }
  puts "port buffer cells: $count port buffers made $cell"
  if {!$count} { error "port_buffer_cells: no port buffer matches $patterns" }
}

# A buffer on every input port, but clocks, whose net reaches a cell other than a port buffer
proc buffer_bare_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set index 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[regexp {^input[0-9]+$} [[$iterm getInst] getName]]} { set buffered 1 }
    }
    if {$buffered} continue
    # Named like the port buffers (input, then a number above theirs), so that they are kept alike
    while {[[block] findInst input[expr {90000 + $index}]] ne "NULL"} { incr index }
    insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell BUFx3_ASAP7_75t_SL \
      -buffer_name input[expr {90000 + $index}]
    puts "bare input [$bterm getName]: buffer input[expr {90000 + $index}]"
    incr index
  }
}

# CLOCK GATE BRANCHES IN ANOTHER VT
# The buffer that feeds each matching clock gate, and every tree buffer below the gate, take the
# given Vt (L, SL or R), which moves the gate's registers earlier or later by part of a stage
proc gate_branch_vt {patterns vt} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { lappend gates $inst; break }
    }
  }
  if {![llength $gates]} { error "gate_branch_vt: no clock gate matches $patterns" }
  set swapped 0
  foreach gate $gates {
    set buffers {}
    set feed [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$feed ne "NULL" && [string match clkbuf_* [[$feed getInst] getName]]} {
      lappend buffers [$feed getInst]
    }
    lappend buffers {*}[tree_buffers [[$gate findITerm GCLK] getNet]]
    foreach buffer $buffers {
      set name [[$buffer getMaster] getName]
      regsub {_ASAP7_75t_[A-Z]+$} $name "_ASAP7_75t_$vt" other
      if {$other eq $name} continue
      set master [[ord::get_db] findMaster $other]
      if {$master eq "NULL"} { error "gate_branch_vt: no cell $other" }
      $buffer swapMaster $master
      incr swapped
    }
    puts "gate branch vt: [$gate getName], [llength $buffers] buffers"
  }
  puts "gate branch vt: $swapped buffers made $vt"
}

# PORT BUDGETS ON THE PRESENT WIRES
# The constraints count the port budgets from a reference register whose clock arrival is
# nearest the mean, chosen when they are read; read before the wires of a stage are estimated or
# extracted, the choice follows the earlier wires. A level that sets
# reread_constraints_on_wires reads them again once the stage's parasitics are in, as sign-off
# does (parasitics first). At the grade's top, chosen before global routing, the reference put
# 804 ends under 0 ps of hold at the fast corner, and 332 once chosen again (run r35).
proc reread_constraints_on_wires {} {
  if {![info exists ::reread_constraints_on_wires] || !$::reread_constraints_on_wires} return
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "constraints read again on the present wires"
}

