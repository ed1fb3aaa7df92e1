# CLOCK TREE
# Sourced after the level's clock.tcl, on a placed design with its constraints read
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins leave the tree builder's sinks and are hung on the register tree afterwards,
# so that each SRAM is clocked with the registers around it instead of on a macro tree of its own
set macro_clock_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || $level_kind eq "top"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend macro_clock_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# The skew bound keeps the tree builder from spending skew on setup paths. Unbounded, it clocked
# the gated branches of the lane 50 ps ahead of the free ones, which cost thousands of hold
# buffers, and the port budgets count from the mean arrival.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# SRAM CLOCK BUFFERS
# An SRAM clock pin loads 25 fF, as much as a whole cluster of registers, so each SRAM gets a
# buffer of its own beside its clock pins. The buffer hangs one level above the leaf nearest to
# the pins, so the SRAM is clocked a little ahead of the registers around it: each SRAM input
# needs 50 ps of hold, which on time took several delay cells for each of them.
# Clock buffers of the tree below a net, through buffers only, so a gated net keeps its gate
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    if {![string match clkbuf_* [$inst getName]]} continue
    lappend found $inst
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[tree_buffers $output]
    }
  }
  return $found
}

# GATE BRANCHES
# (before the SRAM buffers are added, with the tree as the tree builder left it)
# A level may give the branch of some clock gates another Vt (gate_branch_vt: instance patterns
# and a Vt), where the gate's own subtree puts its registers too far from the mean arrival
if {[info exists gate_branch_vt]} {
  gate_branch_vt {*}$gate_branch_vt
}

# The leaf buffer below net nearest to a point, or an empty string where net has no tree
proc nearest_leaf {net x y} {
  set buffers [tree_buffers $net]
  set leaves [lmap inst $buffers { expr {[string match clkbuf_leaf_* [$inst getName]] ? $inst : [continue]} }]
  if {![llength $leaves]} { set leaves $buffers }
  set best {}
  foreach inst $leaves {
    set distance [expr {abs([[$inst getBBox] xMin] - $x) + abs([[$inst getBBox] yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lindex $best 1
}

# The net that feeds the tree buffer above the leaf nearest to a point, so that a buffer hung
# there is clocked about one buffer delay ahead of the leaf's registers
proc early_feed {net x y} {
  set leaf [nearest_leaf $net $x $y]
  if {$leaf eq ""} { return $net }
  set feed [[$leaf findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} { return $feed }
  set above [[[$driver getInst] findITerm A] getNet]
  if {$above eq "NULL"} { return $feed }
  # A level may hang its SRAMs further up the tree (sram_feed_levels, 1 unless it sets more)
  set levels [expr {[info exists ::sram_feed_levels] ? $::sram_feed_levels : 1}]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [$above getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
    set next [[[$driver getInst] findITerm A] getNet]
    if {$next eq "NULL"} break
    set above $next
  }
  return $above
}

# One buffer for the clock pins of an SRAM that share a net
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_pins {}
foreach {iterm net} $macro_clock_pins {
  dict lappend sram_pins [list [[$iterm getInst] getName] $net] $iterm
}
set index 0
dict for {key iterms} $sram_pins {
  lassign $key name net
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set feed [early_feed $net $x $y]
  set buffer [odb::dbInst_create [block] $sram_buffer_master sram_clkbuf_$index]
  set output [odb::dbNet_create [block] sram_clknet_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm connect $output
  }
  # Under the pin channel where rows run below the macro, else beyond the pin channel level with
  # the clock pins; detailed placement legalizes it. Between the lane's payload macros there are
  # no rows, and buffers placed there were pushed together into one corner, where they dropped
  # 4 mV on VDD.
  set macro_box [[[block] findInst $name] getBBox]
  set west [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set core [[block] getCoreArea]
  if {[$macro_box yMin] - [$core yMin] > [dbu 2.0]} {
    set half [dbu [expr {$pin_channel / 2}]]
    set x [expr {$west ? [$macro_box xMin] - $half : [$macro_box xMax] + $half}]
    set y [expr {[$macro_box yMin] - [dbu 1.0]}]
  } else {
    set reach [dbu [expr {$pin_channel + 2.0}]]
    set x [expr {$west ? [$macro_box xMin] - $reach : [$macro_box xMax] + $reach}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

# SPARE FLOPS ON LEAVES
# The tree builder clusters some spare flops onto leaves of their own, or with clock gates only.
# Each of those joins the nearest leaf that clocks working registers, so that a change in stepping B0 finds its flop on
# an existing leaf. Hung on afterwards as a group, they broke the clock slew limit.
# A level may set spare_leaf_reach (um): a spare flop farther than that from every working leaf
# keeps the tree builder's leaf. At the top, spares in the side strips and the south margin
# moved onto leaves up to 120 um away, and their clock slew reached 85 ps (run r12).
proc spare_only {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]
        && ![string match spare_* [$inst getName]]} {
      return 0
    }
  }
  return 1
}

set working_leaves {}
foreach inst [[block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {![spare_only $net]} {
    lappend working_leaves $inst
  }
}
set moved_spares 0
set kept_spares 0
foreach inst [[block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock [$inst findITerm CLK]
  if {![spare_only [$clock getNet]]} continue
  lassign [$clock getAvgXY] found x y
  set best {}
  foreach leaf $working_leaves {
    set distance [expr {abs([[$leaf getBBox] xMin] - $x) + abs([[$leaf getBBox] yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {[info exists spare_leaf_reach] && [lindex $best 0] > [dbu $spare_leaf_reach]} {
    incr kept_spares
    continue
  }
  $clock disconnect
  $clock connect [[[lindex $best 1] findITerm Y] getNet]
  incr moved_spares
}
puts "spare flops moved onto working leaves: $moved_spares; kept on their own leaves beyond reach: $kept_spares"

# Leaf buffers left without loads go
foreach inst [[block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
