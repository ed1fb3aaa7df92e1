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
  read_level_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "constraints read again on the present wires"
}


# PORT BUDGETS AS SIGN-OFF COUNTS THEM
# Sign-off counts a budget given against a reference pin from that pin's late clock arrival for
# setup and its early arrival for hold, with no reconvergence credit, at the register nearest
# the mean of its own corner. The router does so at inputs, but times an output's reference pin
# as a capture clock (early for setup, late for hold, with credit), which read the grade lane's
# outputs 35 ps below sign-off. A level that sets signoff_port_budgets has each output budget
# turned into a delay from the clock's edge as the constraints are read, for setup from the
# slow corner's reference register and for hold from the fast corner's. With both corners in
# one session, hold at the slow corner and setup at the fast one then read outputs some tens of
# ps better than sign-off does; neither binds there.
proc budget_reference {clock side} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  if {[llength $scenes] == 1} {
    set scene [lindex $scenes 0]
  } else {
    set scene [expr {$side eq "max" ? "slow" : "fast"}]
  }
  set head "([get_name $clock] ^) r "
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {1 in [lmap out [get_pins -of_objects [$pin instance] -filter "direction == output"] { sta::is_clock $out }]} continue
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "budget_reference: no arrival of [get_name $clock] at [get_full_name $pin]"
    }
    lappend times [list [get_full_name $pin] $early $late]
  }
  if {![llength $times]} { error "budget_reference: [get_name $clock] reaches no register" }
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times { expr {([lindex $time 1] + [lindex $time 2]) / 2} }]] / [llength $times]}]
  set best [lindex $times 0]
  foreach time $times {
    set gap [expr {abs(([lindex $time 1] + [lindex $time 2]) / 2 - $mean)}]
    set best_gap [expr {abs(([lindex $best 1] + [lindex $best 2]) / 2 - $mean)}]
    if {$gap < $best_gap || ($gap == $best_gap && [lindex $time 0] < [lindex $best 0])} { set best $time }
  }
  return $best
}

proc budget_delay {command args} {
  set reference [lsearch -exact $args -reference_pin]
  if {$reference < 0 || $command ne "set_output_delay"} { return [uplevel 1 [list real_$command {*}$args]] }
  set rest [lreplace $args $reference [expr {$reference + 1}]]
  set clock_at [lsearch -exact $rest -clock]
  if {$clock_at < 0 || "-clock_fall" in $rest} { error "$command: a reference pin needs -clock on the rising edge" }
  set clock [get_clocks [lindex $rest [expr {$clock_at + 1}]]]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $rest} { lappend sides $side }
  }
  if {![llength $sides]} { set sides {max min} }
  set rest [lsearch -all -inline -not -regexp $rest {^-(max|min)$}]
  set value_at [lsearch -regexp $rest {^-?[0-9.]+$}]
  set value [lindex $rest $value_at]
  foreach side $sides {
    set key [list [get_name $clock] $side]
    if {![dict exists $::budget_references $key]} {
      dict set ::budget_references $key [budget_reference $clock $side]
    }
    lassign [dict get $::budget_references $key] pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set delay [expr {$value - $arrival}]
    uplevel 1 [list real_$command -$side {*}[lreplace $rest $value_at $value_at $delay]]
  }
}

proc read_port_budgets_as_signoff {file} {
  set ::budget_references {}
  rename set_output_delay real_set_output_delay
  interp alias {} set_output_delay {} budget_delay set_output_delay
  set failed [catch {read_constraints $file} message]
  interp alias {} set_output_delay {}
  rename real_set_output_delay set_output_delay
  if {$failed} { error $message }
  dict for {key reference} $::budget_references {
    puts [format "port budgets, %s %s: reference %s, %.1f ps early, %.1f ps late" {*}$key {*}$reference]
  }
}

# The constraints of a stage: port budgets as sign-off counts them once the tree stands, where the
# level asks for it
proc read_level_constraints {file} {
  if {[info exists ::signoff_port_budgets] && $::signoff_port_budgets
      && [info exists ::clock_tree_built] && $::clock_tree_built} {
    read_port_budgets_as_signoff $file
  } else {
    read_constraints $file
  }
}

# EXTRACTION
# On the same routed layout and rules, the router's extractor reads net capacitance about 13%
# (median) above sign-off's extractor, and timing on its wires put the grade's worst classes up to
# 16 ps away from sign-off (run r42). A level that sets signoff_extraction has the open extractor
# read a DEF of the stage instead (flow/common/extract.tcl), which gives sign-off's parasitics
# net for net.
proc extract_to {spef} {
  if {![info exists ::signoff_extraction] || !$::signoff_extraction} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    return
  }
  set def [file rootname $spef].extract.def
  write_def $def
  set lefs [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $::cell_vts {
    lappend lefs $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    lappend lefs $::platform/lef/$master.lef
  }
  foreach block $::block_masters {
    lappend lefs $::env(BUILD_ROOT)/$block/$block.lef
  }
  set log [file rootname $spef].extract.log
  set failed [catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    $::env(EXTRACTOR) -no_splash -no_init -threads 4 -exit $::env(FLOW_DIR)/common/extract.tcl >& $log} message]
  if {$failed || ![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $def failed, see $log: $message"
  }
  file delete $def
}
