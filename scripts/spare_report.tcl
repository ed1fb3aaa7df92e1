set input $::env(SPARE_INPUT)
set output $::env(SPARE_OUTPUT)
set level [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : ""}]
set share_floor 3.0

set lines {}
proc say {text} {
  puts $text
  lappend ::lines $text
}

proc finish {status} {
  set channel [open $::output w]
  puts $channel [join $::lines \n]
  close $channel
  exit $status
}

# DATABASE
if {![file isfile $input] || ![file readable $input]} {
  say "FAIL database $input can't be read"
  finish 1
}
if {[catch {read_db $input} message]} {
  say "FAIL database $input can't be read: $message"
  finish 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  say "FAIL database $input holds no block"
  finish 1
}
if {$level ne "" && [$block getName] ne $level} {
  say "FAIL database $input holds [$block getName], not $level"
  finish 1
}
set units [$block getDbUnitsPerMicron]
proc area_of {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::units) ** 2}
}

# CELL AREA
# Standard cells without fill, decap and taps; the blocks are left out too
set cell_area 0.0
set spares {}
set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^spare_[0-9]+_tie$} [$inst getName]]} {
    lappend ties $inst
  } elseif {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    lappend spares $inst
  }
}

# Tie nets are the nets that a spare tie cell drives
set tie_nets {}
foreach tie $ties {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set tie_nets [[$iterm getNet] getName] 1 }
  }
}

# SPARE STATE
# A spare is free while its signal inputs stay on a tie net and its outputs reach no input pin
# and no port. Anything else counts as used, an input taken off its tie included.
proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return [$net getName] }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} { return [$net getName] }
    }
  }
  return ""
}

proc inputs_off_tie {inst} {
  set moved {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $::tie_nets [$net getName]]} {
      lappend moved [[$iterm getMTerm] getName]
    }
  }
  return $moved
}

proc kind_of {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
  return $kind
}

set used {}
set free_count {}
set used_count {}
set free_area {}
foreach inst $spares {
  set kind [kind_of $inst]
  set net [driven_net $inst]
  set moved [inputs_off_tie $inst]
  if {$net eq "" && ![llength $moved]} {
    dict incr free_count $kind
    if {![dict exists $free_area $kind]} { dict set free_area $kind 0.0 }
    dict set free_area $kind [expr {[dict get $free_area $kind] + [area_of [$inst getMaster]]}]
  } else {
    dict incr used_count $kind
    lappend used [list [$inst getName] $kind [expr {$net eq "" ? "-" : $net}] $moved]
  }
}

# REPORT
say "spare report [$block getName] ($input)"
say ""
say "Spares used"
if {![llength $used]} {
  say "  none"
} else {
  say [format "  %-20s %-10s %-40s %s" instance kind drives "inputs off the tie"]
  foreach entry [lsort -dictionary -index 0 $used] {
    lassign $entry name kind net moved
    say [format "  %-20s %-10s %-40s %s" $name $kind $net [expr {[llength $moved] ? [join $moved ,] : "-"}]]
  }
}
say ""
say "Spares left"
say [format "  %-10s %6s %6s %10s" kind free used free_um2]
set kinds [lsort -dictionary [lsort -unique [concat [dict keys $free_count] [dict keys $used_count]]]]
set total_free 0
set total_used 0
set total_area 0.0
foreach kind $kinds {
  set free [expr {[dict exists $free_count $kind] ? [dict get $free_count $kind] : 0}]
  set taken [expr {[dict exists $used_count $kind] ? [dict get $used_count $kind] : 0}]
  set area [expr {[dict exists $free_area $kind] ? [dict get $free_area $kind] : 0.0}]
  say [format "  %-10s %6d %6d %10.2f" $kind $free $taken $area]
  incr total_free $free
  incr total_used $taken
  set total_area [expr {$total_area + $area}]
}
say [format "  %-10s %6d %6d %10.2f" total $total_free $total_used $total_area]
say ""

# The tie cells stay out of the free area, because a tie alone gives no logic
say [format "%d tie cells, %d spare cells in %d clusters" [llength $ties] [llength $spares] [llength $ties]]
say [format "cell area %.2f um2 (standard cells without fill, decap and taps)" $cell_area]
if {![llength $spares] || $cell_area <= 0} {
  say "FAIL [$block getName]: no spare cells found, so no share can be given"
  finish 1
}
set share [expr {100.0 * $total_area / $cell_area}]
set text [format "[$block getName]: free spares %.2f um2, %.2f%% of the cell area, at least %.1f%%" $total_area $share $share_floor]
if {$share < $share_floor} {
  say "FAIL $text"
  finish 1
}
say "PASS $text"
finish 0
