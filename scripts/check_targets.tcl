set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set stage [file rootname [file tail $input]]

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc finish {} {
  global level stage failures
  if {$failures} {
    puts "check_targets $level $stage: FAIL ($failures failed)"
    exit 1
  }
  puts "check_targets $level $stage: PASS"
  exit 0
}

# TARGETS
# Utilization in points of the core, shares in percent, distances in um. The strip for the top's
# own logic along the north edge (12.96 um, the specification, section Floorplan) is not a plain
# channel.
# A spare flop farther than spare_leaf_reach from every leaf that clocks functional registers may
# keep a leaf of its own, as the flow leaves it (the top's side strips and south margin).
switch $level {
  siit_lane { set utilization_target 46.0; set spare_leaf_reach {} }
  siit_map  { set utilization_target 52.0; set spare_leaf_reach {} }
  siit      { set utilization_target {}; set spare_leaf_reach 40.0 }
  default {
    verdict 0 "no targets for level $level"
    finish
  }
}
set utilization_tolerance 2.0
set slvt_limit 25.0
set spare_share_floor 3.0
set spare_reach 25.0
set hold_share_limit 5.0
set channel_limit 12.0
set logic_strip 12.96

# DATABASE
if {![file isfile $input] || ![file readable $input]} {
  verdict 0 "database $input can't be read"
  finish
}
read_db $input
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  verdict 0 "database $input holds [expr {$block eq "NULL" ? "no block" : [$block getName]}], not $level"
  finish
}
set units [$block getDbUnitsPerMicron]
proc microns {dbu} { expr {$dbu / double($::units)} }
proc area_of {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# INSTANCE CLASSES
# Standard cells are every instance but blocks and the fill and decap cells (LEF class CORE
# SPACER). Taps count in the area but not among the cells whose Vt is judged. Spares are named
# spare_CLUSTER_SERIAL and spare_CLUSTER_tie.
set cell_area 0.0
set macro_area 0.0
set macros {}
set counted 0
set slvt 0
set fill 0
set taps 0
set hold_cells 0
set logic_points {}
set clusters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr hold_cells }
  if {[regexp {^spare_([0-9]+)_(tie|[0-9]+)$} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster $inst
  } else {
    lappend logic_points {*}[centre $inst]
  }
}
puts [format "INFO %d standard cells (%d taps, %d spare clusters), %d blocks, %d fill and decap cells left out" \
  [expr {$counted + $taps}] $taps [dict size $clusters] [llength $macros] $fill]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0 || $counted == 0} {
  verdict 0 "utilization: core area $core_area um2 and $counted cells can't give a figure"
} else {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set text [format "utilization %.2f%% (cells %.1f um2, blocks %.1f um2, core %.1f um2)" \
    $utilization $cell_area $macro_area $core_area]
  if {$utilization_target eq ""} {
    puts "INFO $text, no target at this level"
  } else {
    verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
      [format "%s, target %.0f%% within %.0f points" $text $utilization_target $utilization_tolerance]
  }
}

# SLVT SHARE
# Every standard cell but taps, fill and decap cells counts, spares, ties and clock buffers included
if {$counted == 0} {
  verdict 0 "SLVT share: no standard cells"
} else {
  set share [expr {100.0 * $slvt / $counted}]
  verdict [expr {$share <= $slvt_limit}] [format "SLVT share %.2f%% (%d of %d cells), at most %.0f%%" $share $slvt $counted $slvt_limit]
}

# HOLD-REPAIR SHARE
# Cells that hold repair inserted (named holdN by the repair) among the placed cells, taps, fill
# and decap cells left out
verdict [expr {$hold_cells * 100.0 <= $hold_share_limit * $counted}] [format "hold-repair cells %d of %d placed cells, %.2f%%, at most %.0f%%" \
  $hold_cells $counted [expr {100.0 * $hold_cells / $counted}] $hold_share_limit]

# SPARE AREA
# A spare still counts when its inputs stay on its cluster's tie net and its outputs drive
# nothing, so a stepping that uses spares is judged by the spares it leaves. A tie counts while
# it feeds spares alone.
proc is_spare {inst} { regexp {^spare_[0-9]+_(tie|[0-9]+)$} [$inst getName] }

set tie_nets {}
dict for {cluster members} $clusters {
  foreach inst $members {
    if {![string match *_tie [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set tie_nets [[$iterm getNet] getName] 1 }
    }
  }
}

proc spare_unused {inst} {
  set tie [string match *_tie [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]]} { return 0 }
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {$tie ? ![is_spare [$other getInst]] : [$other isInputSignal]} { return 0 }
      }
    } elseif {[$iterm getSigType] ne "CLOCK" && ![dict exists $::tie_nets [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spare_area 0.0
set spare_cells 0
set unused_cells 0
set live_clusters {}
dict for {cluster members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  set live 0
  foreach inst $members {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr spare_cells
    if {[spare_unused $inst]} {
      set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
      incr unused_cells
      if {![string match *_tie [$inst getName]]} { set live 1 }
    }
  }
  if {$live} {
    lappend live_clusters [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  }
}
if {$cell_area <= 0} {
  verdict 0 "spare share: no standard-cell area"
} else {
  set share [expr {100.0 * $spare_area / $cell_area}]
  verdict [expr {$share >= $spare_share_floor}] [format "unused spares %.1f um2 (%d of %d spare cells), %.2f%% of %.1f um2 standard-cell area, at least %.1f%%" \
    $spare_area $unused_cells $spare_cells $share $cell_area $spare_share_floor]
}

# SPARE REACH
# Each cell centre to the nearest centre of a cluster that still holds an unused spare; taps, fill
# and the spares themselves are left out
set cluster_count [expr {[llength $live_clusters] / 2}]
if {!$cluster_count || ![llength $logic_points]} {
  verdict 0 "spare reach: $cluster_count spare clusters, [expr {[llength $logic_points] / 2}] cells to measure"
} else {
  set worst 0.0
  set worst_point {}
  set beyond 0
  set limit [expr {($spare_reach * $units) ** 2}]
  foreach {x y} $logic_points {
    set nearest inf
    foreach {cx cy} $live_clusters {
      set squared [expr {($cx - $x) ** 2 + ($cy - $y) ** 2}]
      if {$squared < $nearest} { set nearest $squared }
    }
    if {$nearest > $limit} { incr beyond }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
  set worst [microns [expr {sqrt($worst)}]]
  verdict [expr {$beyond == 0}] [format "%d of %d cells over %.0f um from the nearest of %d spare clusters, farthest %.2f um at (%.2f, %.2f)" \
    $beyond [expr {[llength $logic_points] / 2}] $spare_reach $cluster_count $worst \
    [microns [lindex $worst_point 0]] [microns [lindex $worst_point 1]]]
}

# SPARE FLOP CLOCKS
# A spare flop must hang on a leaf of the clock tree that also clocks functional registers or
# macros. A flop still clocked straight from a port means no tree is built yet, and fails. Where
# the level has a spare_leaf_reach, a flop on a leaf of its own passes if that leaf is driven by
# a cell and no leaf that clocks functional registers has its driver within the reach (distance
# along x plus y from the flop's clock pin to the driver's corner, as the flow measures it).
set register_masters {}
proc is_register {master} {
  set name [$master getName]
  if {![dict exists $::register_masters $name]} {
    set register [expr {[$master isBlock]}]
    if {[$master isSequential]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [string match Q* [$mterm getName]]} { set register 1 }
      }
    }
    dict set ::register_masters $name $register
  }
  dict get $::register_masters $name
}

set flops 0
set on_leaf 0
set unclocked {}
set from_port {}
set alone {}
set far 0
set working_drivers {}
if {$spare_leaf_reach ne ""} {
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[$other isInputSignal] && [$other getSigType] eq "CLOCK" && ![is_spare $owner] && [is_register [$owner getMaster]]} {
        lappend working_drivers [$driver getInst]
        break
      }
    }
  }
}
proc beyond_reach {iterm} {
  lassign [$iterm getAvgXY] found x y
  foreach driver $::working_drivers {
    set box [$driver getBBox]
    if {[microns [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]] <= $::spare_leaf_reach} {
      return 0
    }
  }
  return 1
}
dict for {cluster members} $clusters {
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} continue
    incr flops
    set clock {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal]} { set clock $iterm }
    }
    set net [expr {$clock eq "" ? "NULL" : [$clock getNet]}]
    if {$net eq "NULL"} {
      lappend unclocked [$inst getName]
      continue
    }
    set port {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} {
      lappend from_port "[$inst getName] ($port)"
      continue
    }
    set sinks 0
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[$other getSigType] eq "CLOCK" && [$other isInputSignal] && ![is_spare $owner] && [is_register [$owner getMaster]]} {
        incr sinks
      }
    }
    if {$sinks} {
      incr on_leaf
    } elseif {$spare_leaf_reach ne "" && [$net getFirstOutput] ne "NULL" && [beyond_reach $clock]} {
      incr far
    } else {
      lappend alone "[$inst getName] ([$net getName])"
    }
  }
}
set text "$on_leaf of $flops spare flops share a clock leaf with functional registers"
if {$spare_leaf_reach ne ""} {
  append text ", $far on leaves of their own beyond $spare_leaf_reach um of every working leaf"
}
append text ", [llength $unclocked] unclocked, [llength $alone] on a net of their own"
append text ", [llength $from_port] clocked straight from a port"
if {[llength $from_port]} { append text " (no clock tree)" }
set examples [lrange [concat $unclocked $alone $from_port] 0 2]
if {[llength $examples]} { append text ": [join $examples {, }]" }
verdict [expr {$flops > 0 && $on_leaf + $far == $flops}] $text

# CHANNELS
# Gaps between partition boxes that face each other, and between each partition and the die
# edge it faces; on the north side the edge is the foot of the top's logic strip
if {$level eq "siit"} {
  set die [$block getDieArea]
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  set edges [list west [microns [$die xMin]] south [microns [$die yMin]] east [microns [$die xMax]] \
    north [expr {[microns [$die yMax]] - $logic_strip}]]
  if {[llength $boxes] < 2} {
    verdict 0 "channels: [llength $boxes] partitions at the top"
  }
  set seen {}
  foreach box $boxes {
    lassign $box name x0 y0 x1 y1
    foreach side {west east south north} {
      set gap {}
      set neighbour {}
      foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {$other_name eq $name} continue
        switch $side {
          west  { set facing [expr {$oy0 < $y1 && $y0 < $oy1 && $ox0 < $x0}]; set distance [expr {$x0 - $ox1}] }
          east  { set facing [expr {$oy0 < $y1 && $y0 < $oy1 && $ox1 > $x1}]; set distance [expr {$ox0 - $x1}] }
          south { set facing [expr {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y0}]; set distance [expr {$y0 - $oy1}] }
          north { set facing [expr {$ox0 < $x1 && $x0 < $ox1 && $oy1 > $y1}]; set distance [expr {$oy0 - $y1}] }
        }
        if {$facing && ($gap eq "" || $distance < $gap)} {
          set gap $distance
          set neighbour $other_name
        }
      }
      if {$gap eq ""} {
        set edge [dict get $edges $side]
        switch $side {
          west  { set gap [expr {$x0 - $edge}] }
          south { set gap [expr {$y0 - $edge}] }
          east  { set gap [expr {$edge - $x1}] }
          north { set gap [expr {$edge - $y1}] }
        }
        set neighbour [expr {$side eq "north" ? "the top logic strip" : "the $side die edge"}]
      } else {
        set pair [lsort [list $name $neighbour]]
        if {$pair in $seen} continue
        lappend seen $pair
      }
      set text [format "channel from %s to %s %.2f um, at most %.0f um" $name $neighbour $gap $channel_limit]
      if {$gap < 0} { append text " (they overlap)" }
      verdict [expr {$gap >= 0 && $gap <= $channel_limit}] $text
    }
  }
}

finish
