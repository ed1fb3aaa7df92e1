set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set levels [expr {[info exists ::env(PLAN_LEVELS)] ? $::env(PLAN_LEVELS) : "siit_lane siit_map siit"}]
set partitions {siit_lane siit_map}
set hold_share 0.05
set out [expr {[info exists ::env(PLAN_REPORT)] ? [open $::env(PLAN_REPORT) w] : "stdout"}]

# UNITS OF THE SYNTHESIZED NETLIST
# Synthesis flattens each level, and only registers, clock gates, macros and partitions keep
# their hierarchical names. Every other gate is counted with the unit of the first named cell
# that its output reaches, or failing that (gates that drive only ports), of the first named
# cell that feeds it. Generate indices are folded, so the four banks count as g_bank[*].
proc bare {name} { string map {\\ {}} $name }
proc anonymous {name} { regexp {^_[0-9]+_$} $name }
proc is_register {master} { regexp {^(DFF|SDF)} [$master getName] }
proc is_tie {master} { expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} }

proc unit_path {name} {
  set parts [split [bare $name] .]
  if {[llength $parts] < 2} { return {} }
  lmap part [lrange $parts 0 end-1] { regsub -all {\[[0-9]+\]} $part {[*]} }
}

# A unit's own cells, outside its sub-units, count as UNIT.(own) at the second depth
proc unit_key {path depth} {
  if {![llength $path]} { return "(own)" }
  if {$depth > [llength $path]} { return "[join $path .].(own)" }
  join [lrange $path 0 [expr {$depth - 1}]] .
}

proc read_netlist {level} {
  global platform build_root partitions
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
  }
  if {$level ni $partitions} {
    foreach partition $partitions {
      read_lef $build_root/$partition/$partition.lef
    }
  }
  read_verilog $build_root/$level/synth.v
  link_design $level
}

proc synthesized_units {level} {
  set block [ord::get_db_block]
  set label {}
  set queue {}
  set cells {}
  set names {}
  set macros 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names [bare $name] 1
    if {[[$inst getMaster] isBlock]} {
      incr macros
      continue
    }
    lappend cells $inst
    if {![anonymous $name]} {
      dict set label $inst [unit_path $name]
      lappend queue $inst
    }
  }

  # Nearest named cell downstream: labels flow from each cell to the drivers of its inputs
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $label $source] || [[$source getMaster] isBlock]} continue
      dict set label $source [dict get $label $inst]
      lappend queue $source
    }
  }

  # Nearest labelled cell upstream, for gates that reach only ports
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        set sink [$load getInst]
        if {[dict exists $label $sink] || [[$sink getMaster] isBlock]} continue
        dict set label $sink [dict get $label $inst]
        lappend queue $sink
      }
    }
  }

  set units {}
  foreach inst $cells {
    set path [expr {[dict exists $label $inst] ? [dict get $label $inst] : {}}]
    set register [is_register [$inst getMaster]]
    foreach depth {1 2} {
      if {$depth == 2 && ![llength $path]} continue
      set key [unit_key $path $depth]
      dict update units $key entry {
        if {![info exists entry]} { set entry {0 0} }
        lset entry 0 [expr {[lindex $entry 0] + 1}]
        lset entry 1 [expr {[lindex $entry 1] + $register}]
      }
    }
  }
  list $units [llength $cells] $macros $names
}

# KINDS OF THE ROUTED DATABASE
# Placed cells are standard cells without taps, fill and decap cells, as the totals check counts
# them. A cell that keeps its synthesized name is logic, and the rest go by the names that the
# flow and the repair commands give them.
set kinds {logic ties spares clock ports hold repair}
set kind_titles {
  logic  "logic, as synthesized"
  ties   "tie cells at tied pins"
  spares "spare cells"
  clock  "clock tree buffers"
  ports  "port buffers"
  hold   "hold repair"
  repair "other repair"
}

proc kind_of {inst synthesized} {
  set name [bare [$inst getName]]
  set master [$inst getMaster]
  if {[dict exists $synthesized $name]} { return logic }
  if {[string match spare_* $name]} { return spares }
  if {[regexp {^(clkbuf_|sram_clkbuf_)} $name]} { return clock }
  if {[regexp {^(input|output)[0-9]+$} $name]} { return ports }
  if {[regexp {^hold[0-9]+$} $name]} { return hold }
  if {[is_tie $master]} { return ties }
  if {[regexp {^(rebuffer|remap|load_slew|max_length|max_cap|fanout|split|wire|clone|gate_clone|slow_net_buf_)[0-9_]} $name]} {
    return repair
  }
  return {}
}

proc routed_kinds {level synthesized} {
  global build_root kinds
  read_db $build_root/$level/final.odb
  set block [ord::get_db_block]
  set counts [dict create taps 0 fill 0 blocks {}]
  foreach kind $kinds { dict set counts $kind 0 }
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend counts blocks [$master getName]
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      dict incr counts fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      dict incr counts taps
    } elseif {[set kind [kind_of $inst $synthesized]] ne ""} {
      dict incr counts $kind
    } else {
      lappend unknown [$inst getName]
    }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] cells of $level are of no known kind: [lrange $unknown 0 9]"
  }
  return $counts
}

# REPORT
proc say {text} { puts $::out $text }

proc row {title args} {
  say [format "  %-36s%s" $title [join [lmap value $args { format %10s $value }] ""]]
}

set planned {}
set copies {}
foreach level $levels {
  foreach file [list $build_root/$level/synth.v $build_root/$level/final.odb] {
    if {![file readable $file]} {
      error "$file can't be read"
    }
  }
  read_netlist $level
  lassign [synthesized_units $level] units synthesized_cells macros names
  ord::clear

  say "LEVEL $level"
  say "synthesized netlist $build_root/$level/synth.v: $synthesized_cells cells, $macros macros or partitions"
  row unit cells registers
  set total_registers 0
  foreach key [lsort -dictionary [dict keys $units]] {
    lassign [dict get $units $key] count registers
    set depth [llength [split $key .]]
    if {$depth == 1} {
      row $key $count $registers
      incr total_registers $registers
    } elseif {[dict get $units [lindex [split $key .] 0]] ne [list $count $registers]} {
      row "  $key" $count $registers
    }
  }
  row total $synthesized_cells $total_registers

  set counts [routed_kinds $level $names]
  set blocks [dict get $counts blocks]
  foreach partition $partitions {
    dict set copies $level $partition [llength [lsearch -all -exact $blocks $partition]]
  }
  ord::clear
  say "routed database $build_root/$level/final.odb"
  row kind cells share
  set placed 0
  foreach kind $kinds { incr placed [dict get $counts $kind] }
  foreach kind $kinds {
    set count [dict get $counts $kind]
    row [dict get $kind_titles $kind] $count [format %.1f%% [expr {100.0 * $count / $placed}]]
  }
  row "placed cells" $placed
  row "tap and end cells, not placed cells" [dict get $counts taps]

  # Logic at its synthesized count, the other kinds as measured, and hold repair at the share of
  # the placed cells that the plan allows
  set base $synthesized_cells
  foreach kind {ties spares clock ports repair} { incr base [dict get $counts $kind] }
  set hold [expr {int(floor($base * $hold_share / (1.0 - $hold_share)))}]
  say [format "plan, hold repair at most %.0f%% of placed cells" [expr {100 * $hold_share}]]
  row "logic from synthesis" $synthesized_cells
  row "other kinds as measured" [expr {$base - $synthesized_cells}]
  row "hold repair" $hold
  row "planned placed cells" [expr {$base + $hold}]
  row "measured placed cells" $placed
  dict set planned $level [list [expr {$base + $hold}] $placed]
  say ""
}

# TOTAL OVER THE LEVELS
# Each level once, times its copies in the level above it
proc flat {level field} {
  set total [lindex [dict get $::planned $level] $field]
  if {[dict exists $::copies $level]} {
    dict for {partition count} [dict get $::copies $level] {
      if {$count && [dict exists $::planned $partition]} {
        incr total [expr {$count * [flat $partition $field]}]
      }
    }
  }
  return $total
}
set top [lindex $levels end]
say "TOTAL over the levels of $top ([join [lmap {partition count} [dict get $copies $top] { expr {"$count x $partition"} }] {, }])"
row "planned placed cells" [flat $top 0]
row "measured placed cells" [flat $top 1]
if {$out ne "stdout"} { close $out }
