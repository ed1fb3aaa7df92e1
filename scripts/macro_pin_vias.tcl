# M4-M5 supply vias over every M4 supply pin shape of every macro. GRID_DB names the database;
# GRID_BREAK, an instance whose VDD vias are dropped first, plants a fault.
set db_file $::env(GRID_DB)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { format %.3f [expr {$v / double($::dbu)}] }

# PLANTED FAULT
if {[info exists ::env(GRID_BREAK)]} {
  set victim [[$block findInst $::env(GRID_BREAK)] getBBox]
  set dropped 0
  foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cx >= [$victim xMin] && $cx <= [$victim xMax] && $cy >= [$victim yMin] && $cy <= [$victim yMax]} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
  puts "dropped $dropped VDD M4-M5 vias over $::env(GRID_BREAK)"
}

# Via arrays between M4 and M5 on each supply net: {xmin ymin xmax ymax cuts}
foreach net_name {VDD VSS} {
  set vias($net_name) {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {$via eq "NULL"} continue
      if {[[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} continue
      set cuts 0
      foreach vbox [$via getBoxes] {
        if {[[$vbox getTechLayer] getType] eq "CUT"} { incr cuts }
      }
      lappend vias($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts]
    }
  }
  puts "$net_name: [llength $vias($net_name)] M4-M5 via arrays in the block"
}

puts [format "%-36s %-4s %6s %10s %10s %10s %10s" instance net shapes "min_vias" "max_vias" "min_cuts" "total_cuts"]
set unconnected 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set transform [$inst getTransform]
  foreach mterm [$master getMTerms] {
    set sig [$mterm getSigType]
    if {$sig ni {POWER GROUND}} continue
    set net_name [expr {$sig eq "POWER" ? "VDD" : "VSS"}]
    set counts {}
    set cut_counts {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach geom [$mpin getGeometry] {
        if {[[$geom getTechLayer] getName] ne "M4"} continue
        set rect [odb::Rect]
        $rect init [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]
        $transform apply $rect
        set x0 [$rect xMin]; set y0 [$rect yMin]; set x1 [$rect xMax]; set y1 [$rect yMax]
        incr shapes
        set n 0
        set c 0
        foreach v $vias($net_name) {
          lassign $v vx0 vy0 vx1 vy1 vc
          set cx [expr {($vx0 + $vx1) / 2}]
          set cy [expr {($vy0 + $vy1) / 2}]
          if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            incr n
            incr c $vc
          }
        }
        lappend counts $n
        lappend cut_counts $c
        if {!$n} {
          puts "NO VIA: [$inst getName] $net_name M4 ([um $x0] [um $y0]) - ([um $x1] [um $y1])"
          incr unconnected
        }
        if {[info exists ::env(GRID_DETAIL)] && [string match $::env(GRID_DETAIL) [$inst getName]]} {
          puts "  [$inst getName] $net_name ([um $x0] [um $y0]) - ([um $x1] [um $y1]): $n vias, $c cuts"
        }
      }
    }
    set total 0
    foreach c $cut_counts { incr total $c }
    puts [format "%-36s %-4s %6d %10d %10d %10d %10d" [$inst getName] $net_name $shapes \
      [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] [tcl::mathfunc::min {*}$cut_counts] $total]
  }
}
puts "supply pin shapes without a via: $unconnected"
if {$unconnected} {
  error "$unconnected supply pin shapes without a via"
}
