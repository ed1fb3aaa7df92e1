# PORT REGISTERS
# The registers that take a lookup answer (lkr_*), an ingress beat (in_*) or out_tready in the
# cycle that the pin delivers it have only the pin's share of the cycle: 200 ps, 300 ps and
# 300 ps less the derates on a clock path that the pin's budget does not share. Left free, the
# placer pulled the few-bit answer registers (tag, hit, path MTU, answer valid) towards the
# lookup slots that they feed: bank 3's mtu_q[1] lay 216 um from its pin, behind a BUFx3 and
# four inverters, and sign-off read -25.7 ps of setup there, with 19 more such ends down to
# -4.6 ps (first layout of run r50). Each register that a pin of these groups reaches through
# at most port_register_depth gates is fixed a few rows inside the edge, at the mean position
# of those pins and of the output pins that it drives through as many gates, while the placer
# runs, and is legalized with the rest afterwards; the long wire then lies behind the
# register, in a whole cycle. With lkr_* and in_* alone, the output stage's flags, which
# out_tready reaches, went 110 um west along the south edge, and the clock gates whose enables
# out_tready drives read -16.4 ps. Clock gates stay free, beside the registers that they
# clock.
set port_register_pins {lkr_* in_t* out_tready}
set port_register_free_masters {ICG*}
set port_register_depth 3
set port_register_inset 2.7

proc port_pin_position {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers that a net reaches through at most $depth combinational gates
proc registers_behind {net depth} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[$master isSequential]} {
          set free 0
          foreach pattern $::port_register_free_masters {
            if {[string match $pattern [$master getName]]} { set free 1 }
          }
          if {!$free} {
            lappend found $inst
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Output pins that a register drives through at most $depth combinational gates
proc output_pins_after {inst depth} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc inside_core {x y} {
  global core inset
  list [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
    [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
}

set core [[block] getCoreArea]
set inset [ord::microns_to_dbu $port_register_inset]
set reached [dict create]
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  set matched 0
  foreach pattern $port_register_pins {
    if {[string match $pattern $name]} { set matched 1 }
  }
  if {!$matched} continue
  # The pin's place moved inside the core, off the edge it lies on
  lassign [inside_core {*}[port_pin_position $bterm]] x y
  foreach inst [registers_behind [$bterm getNet] $port_register_depth] {
    dict lappend reached [$inst getName] [list $x $y]
  }
}
if {![dict size $reached]} {
  error "port registers: no register behind the pins $port_register_pins"
}
set port_cells {}
dict for {name places} $reached {
  set inst [[block] findInst $name]
  foreach bterm [output_pins_after $inst $port_register_depth] {
    lappend places [inside_core {*}[port_pin_position $bterm]]
  }
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend port_cells $inst
}
puts "port registers: [llength $port_cells] fixed beside their pins"

global_placement -timing_driven -density $place_density

foreach inst $port_cells {
  $inst setPlacementStatus PLACED
}
