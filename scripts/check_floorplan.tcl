set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/common/procs.tcl

set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach master $block_masters {
    read_lef $::env(BUILD_ROOT)/$master/$master.lef
  }
  read_def $input
} else {
  read_db $input
}

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# TARGETS
# Utilization, pin edges, macro turns and keep-outs of the specification's floorplan, and its
# scan rules. A keep-out is given as the pin channel on a macro's pin side, the halo on its other
# side and the halo above and below.
set chain_limit_target 1000
set chain_balance 0.10
set synchronizer_first_stage {*sync.stage1*}
set allowed_turns {R0 MX MY R180}
set anchor_reach 5.0
switch $design {
  siit_lane {
    set utilization_target 46.0
    set top_layer_target M6
    set chain_count_target 16
    set edges {
      west  {in_*}
      east  {out_*}
      south {lkq_* lkr_* cfg_* evt_* core_clk rst_n scan_*}
    }
    set turns {fakeregfile_128x64 R0 fakeram7_64x256 R0}
    set keepout_target {5.0 1.0 1.0}
    set spare_anchor_targets {{u_egress.u_prepare.cut$*} {u_egress.u_prepare.flag$*}}
  }
  siit_map {
    set utilization_target 52.0
    set top_layer_target M6
    set chain_count_target 8
    set edges {
      north {lkq0_* lkq1_* lkr01_* hst_* evt_* core_clk rst_n scan_*}
      south {lkq2_* lkq3_* lkr23_*}
    }
    set turns {fakeram_256x128 {MY R0}}
    set keepout_target {5.0 1.0 0.0}
    set spare_anchor_targets {
      {g_bank?0?.u_bank.read_mtu?*}
      {g_bank?1?.u_bank.read_mtu?*}
      {g_bank?2?.u_bank.read_mtu?*}
      {g_bank?3?.u_bank.read_mtu?*}
    }
  }
  siit {
    set utilization_target {}
    set top_layer_target M7
    set chain_count_target 8
    set edges {
      west  {in*_*}
      east  {out*_*}
      north {apb_* core_clk core_rst_n scan_*}
    }
    set turns {siit_lane {R0 MX} siit_map R0}
    set keepout_target {0.0 0.0 1.0}
    set spare_anchor_targets {}
  }
}

set block [block]
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
verdict [expr {$max_layer eq $top_layer_target}] "top routing layer of the flow is $max_layer (target $top_layer_target)"
verdict [expr {$chain_limit <= $chain_limit_target}] "flow chain limit $chain_limit (target at most $chain_limit_target)"
set flow_chains 0
foreach {clock chains} $chain_domains { incr flow_chains [llength $chains] }
verdict [expr {$flow_chains == $chain_count_target}] "flow stitches $flow_chains chains (target $chain_count_target)"
if {$utilization_target ne ""} {
  verdict [expr {abs($target_utilization - $utilization_target) < 0.01}] "flow utilization target $target_utilization% (target $utilization_target%)"
}

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} { lappend cells $inst }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
# The target holds on the routed database. Before the clock tree only its upper bound can be
# judged, because the tree, hold repair and routing add 3 to 4 points.
set tree_built [expr {[llength [lsearch -all -glob [lmap inst [[block] getInsts] { $inst getName }] clkbuf_*]] > 0}]
if {$utilization_target ne "" && $tree_built} {
  verdict [expr {abs($utilization - $utilization_target) <= 2.0}] \
    [format "utilization %.1f%% (target %.0f%% within 2 points)" $utilization $utilization_target]
} elseif {$utilization_target ne ""} {
  verdict [expr {$utilization <= $utilization_target + 2.0}] \
    [format "utilization %.1f%% before the clock tree (target %.0f%% within 2 points after routing)" $utilization $utilization_target]
} else {
  puts [format "INFO utilization %.1f%%" $utilization]
}

# MACROS
set turn_faults {}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set turn [$inst getOrient]
  lassign [$inst getLocation] x y
  if {$turn ni $allowed_turns || ($master in [dict keys $turns] && $turn ni [dict get $turns $master])} {
    lappend turn_faults "[$inst getName] $turn"
  }
  if {$x % $grid || $y % $grid} {
    lappend turn_faults "[$inst getName] off grid"
  }
}
verdict [expr {![llength $turn_faults]}] "[llength $macros] macros turned as planned and on grid [lrange $turn_faults 0 4]"

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "$overlaps macro overlaps"

# KEEP-OUTS
# No logic cell over a macro or its halo, nor in a macro's pin channel
lassign $keepout_target channel halo vertical
verdict [expr {$pin_channel >= $channel && $macro_halo >= $vertical}] "flow keeps $pin_channel um beside and $macro_halo um above and below each macro"
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  set west [dbu [expr {$pins_east ? $halo : $channel}]]
  set east [dbu [expr {$pins_east ? $channel : $halo}]]
  set keepout [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - [dbu $vertical]}] \
                    [expr {[$box xMax] + $east}] [expr {[$box yMax] + [dbu $vertical]}]]
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$c xMax] && [$c yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$c yMax]} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
verdict [expr {![llength $intruders]}] "[llength $intruders] cells in macro keep-outs [lrange $intruders 0 4]"

# PIN EDGES
set wrong {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} base
  set planned {}
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $base]} { set planned $edge }
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set actual {}
  if {[$box xMin] <= [$die xMin]} { set actual west }
  if {[$box xMax] >= [$die xMax]} { set actual east }
  if {[$box yMin] <= [$die yMin]} { set actual south }
  if {[$box yMax] >= [$die yMax]} { set actual north }
  if {$actual ne $planned} {
    lappend wrong "$name $actual"
  }
}
verdict [expr {![llength $unplanned]}] "[llength $unplanned] ports outside the pin plan [lrange $unplanned 0 4]"
verdict [expr {![llength $wrong]}] "[llength $wrong] ports off their planned edge [lrange $wrong 0 4]"

# ROUTING LAYERS
set top_number [[[ord::get_db_tech] findLayer $top_layer_target] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} && $level_kind eq "top" ? 9 : $top_number}]
      if {$level > $limit} { lappend high_pins [$bterm getName] }
    }
  }
}
verdict [expr {![llength $high_pins]}] "[llength $high_pins] pins above $top_layer_target [lrange $high_pins 0 4]"
set supply_top [expr {$level_kind eq "top" ? 9 : $top_number}]
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} { incr high_supply }
    }
  }
}
verdict [expr {$high_supply == 0}] "$high_supply supply shapes above the level's top supply layer"

# SCAN CHAINS
# Each chain is traced from scan_in[i] over SI pins, through any repair buffers, to scan_out[i]
proc chain_step {net} {
  set nets [list $net]
  set seen 0
  while {[llength $nets] && [incr seen] < 64} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return {}
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return none }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      return [$driver getName]
    }
  }
  return none
}

set lengths {}
set domain_lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count_target} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set members {}
  set end {}
  while {$net ne "NULL" && [llength $members] <= 20000} {
    set step [chain_step $net]
    if {[lindex $step 0] ne "flop"} {
      set end [lindex $step 1]
      break
    }
    set flop [lindex $step 1]
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
  }
  set count [llength $members]
  lappend lengths $count
  incr chained $count
  set roots [lsort -unique [lmap flop $members { clock_root $flop }]]
  dict lappend domain_lengths [lindex $roots 0] $count
  verdict [expr {$end eq "scan_out\[$chain\]" && $count > 0}] "chain $chain runs from scan_in\[$chain\] to ${end} over $count flops"
  verdict [expr {$count <= $chain_limit_target}] "chain $chain holds $count flops (at most $chain_limit_target)"
  verdict [expr {[llength $roots] == 1}] "chain $chain is clocked from [join $roots {, }] alone"
  if {$count} {
    set last [[lindex $members end] getName]
    verdict [expr {![string match $synchronizer_first_stage $last]}] "chain $chain ends on $last, no synchronizer's first stage"
  }
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
# Chains of one clock domain are balanced among themselves; domains differ in size
dict for {root counts} $domain_lengths {
  set longest [tcl::mathfunc::max {*}$counts]
  set shortest [tcl::mathfunc::min {*}$counts]
  verdict [expr {$longest > 0 && ($longest - $shortest) <= $chain_balance * $longest}] \
    "[llength $counts] chains of $root balanced within [expr {int($chain_balance * 100)}]% ($shortest to $longest flops)"
}

# SPARES FOR STEPPING B0
# The registers whose input logic B0 changes lie within anchor_reach of a spare cluster's
# centre; a group of registers is judged by its centre. Names are matched without escapes.
set cluster_points {}
foreach inst $cells {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  dict lappend cluster_points $cluster [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set cluster_centres {}
dict for {cluster points} $cluster_points {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  lappend cluster_centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach pattern $spare_anchor_targets {
  set points {}
  foreach inst $cells {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend points [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {![llength $points] || ![llength $cluster_centres]} {
    verdict 0 "$pattern: [llength $points] registers, [llength $cluster_centres] spare clusters"
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set nearest [tcl::mathfunc::min {*}[lmap centre $cluster_centres { expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)} }]]
  verdict [expr {$nearest <= $anchor_reach}] [format "%s (%d registers) lies %.1f um from a spare cluster (at most %.1f)" $pattern [llength $points] $nearest $anchor_reach]
}

# CHANNELS
# At the top no plain channel between partitions, or between a partition and the die edge, is
# wider than 12 um; the top logic strip along the north edge is not a plain channel.
if {$level_kind eq "top"} {
  set widest 0.0
  set boxes [lsort -integer -index 1 [lmap inst $macros { set b [$inst getBBox]; list [$b xMin] [$b yMin] [$b xMax] [$b yMax] }]]
  set below [$die yMin]
  foreach box $boxes {
    set widest [expr {max($widest, [microns [expr {[lindex $box 1] - $below}]])}]
    set widest [expr {max($widest, [microns [expr {[lindex $box 0] - [$die xMin]}]], [microns [expr {[$die xMax] - [lindex $box 2]}]])}]
    set below [lindex $box 3]
  }
  verdict [expr {$widest <= 12.0}] [format "widest plain channel %.2f um (at most 12)" $widest]
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
