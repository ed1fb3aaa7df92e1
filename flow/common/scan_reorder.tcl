# SCAN CHAINS BY CLOCK LEAF
# A shift path between flops on two leaves of the tree sees their skew and the derates of both
# branches, which cost about one delay cell a hop (run r16: 7,950 of the lane's 11,763 hold-repair
# cells sat on such hops, and 7 on the 3,332 hops within one leaf). Once the tree stands, the
# flops of each clock domain are dealt to its chains again, a leaf at a time: the leaves are
# taken in order of angle around the scan ports, as the stitch after global placement took the
# flops, and cut into chains of equal length, so each leaf lies in one chain unless a cut
# falls in it. Within a chain the leaves follow in falling order of their clock arrival at the
# fast corner, in steps of latency_step ps, so that a hop from one leaf to the next is captured
# no later than it is launched, except that each chain starts and ends near its ports. Each
# chain keeps its ports. Timing repair can leave a hop behind
# buffers or an inverter pair, so chains are traced through both, and each SI is wired straight
# to its new predecessor's QN; buffers and inverters left without loads are removed.
set scan_buffer_pattern {^(BUF|HB|INV)}
set latency_step 4.0
set end_choices 40
set load_step 8.0

# Clock arrival at a pin, midway between early and late, at the fast corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fast_scene [expr {[llength $flow_corners] > 1 ? "-scene fast" : ""}]
proc clock_latency {inst} {
  global fast_scene
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  with_output_to_variable text [list report_arrival {*}$fast_scene -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan reorder: no clock arrival at [$inst getName]/CLK: $text"
  }
  expr {($early + $late) / 2.0}
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The SI pin fed by a net, through buffers and inverters only, with the cells passed
proc next_scan_input {net} {
  global scan_buffer_pattern
  set passed {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [scan_loads $current] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $passed]
      }
      if {[regexp $scan_buffer_pattern [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend passed $inst
          lappend queue $output
        }
      }
    }
  }
  return {}
}

# The pin to move when a chain's last flop changes: walking back from the port through buffers
# and inverters, the last pin whose net serves the port alone. A cell whose output also feeds
# logic stays where it is (at the top, lane_enable[0] reached scan_out[6] through the inverter
# that drives u_lane0/cfg_enable). Empty where the walk does not reach net.
proc port_sink {net port} {
  global scan_buffer_pattern
  set sink [list bterm $port]
  set moving 1
  set current [$port getNet]
  while {$current ne $net} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![regexp $scan_buffer_pattern [[$inst getMaster] getName]]} { return {} }
    if {[llength [scan_loads $current]] + [llength [$current getBTerms]] > 1} { set moving 0 }
    set input [$inst findITerm A]
    if {$moving} { set sink [list iterm $input] }
    set current [$input getNet]
    if {$current eq "NULL"} { return {} }
  }
  return $sink
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# TRACE THE CHAINS AS STITCHED
set heads {}
set tails {}
set scan_buffers {}
set hops_before 0
set hub_points {}
foreach {clock chains} $chain_domains {
  foreach chain $chains {
    set port [[block] findBTerm "scan_in\[$chain\]"]
    set out_port [[block] findBTerm "scan_out\[$chain\]"]
    lappend hub_points [centre_of [[lindex [$port getBPins] 0] getBBox]] [centre_of [[lindex [$out_port getBPins] 0] getBBox]]
    lassign [next_scan_input [$port getNet]] current passed
    if {$current eq ""} { error "scan chain $chain: no flop after its scan_in port" }
    dict set heads $chain [$current getNet]
    set members {}
    while {$current ne ""} {
      set inst [$current getInst]
      if {$inst in $members} { error "scan chain $chain loops at [$inst getName]" }
      lappend members $inst
      lassign [next_scan_input [[$inst findITerm QN] getNet]] current passed
      lappend scan_buffers {*}$passed
    }
    set tail [port_sink [[[lindex $members end] findITerm QN] getNet] $out_port]
    if {![llength $tail]} { error "scan chain $chain: its last flop does not reach scan_out" }
    dict set tails $chain $tail
    dict set chain_members $chain $members
    set previous ""
    foreach inst $members {
      set leaf [leaf_of $inst]
      if {$previous ne "" && $leaf ne $previous} { incr hops_before }
      set previous $leaf
    }
  }
}
set hub_x [expr {[tcl::mathop::+ {*}[lmap point $hub_points { lindex $point 0 }]] / [llength $hub_points]}]
set hub_y [expr {[tcl::mathop::+ {*}[lmap point $hub_points { lindex $point 1 }]] / [llength $hub_points]}]

# DEAL THE LEAVES TO THE CHAINS
set hops_after 0
foreach {clock chains} $chain_domains {
  set leaves {}
  foreach chain $chains {
    foreach inst [dict get $chain_members $chain] {
      dict lappend leaves [leaf_of $inst] $inst
    }
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    set xs 0.0
    set ys 0.0
    foreach inst $insts {
      lassign [centre_of [$inst getBBox]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $insts]
    set angle [expr {atan2($ys / $count - $hub_y, $xs / $count - $hub_x)}]
    lappend keyed [list $angle [clock_latency [lindex $insts 0]] $insts]
  }
  set flops {}
  foreach entry [lsort -real -index 0 $keyed] {
    lassign $entry angle latency insts
    foreach inst $insts { lappend flops [list $latency $inst] }
  }
  set total [llength $flops]
  set count [llength $chains]
  foreach chain $chains index [lsearch -all $chains *] {
    set part [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set stepped {}
    set order 0
    foreach entry $part {
      lassign $entry latency inst
      lappend stepped [list [expr {-int(floor($latency / $latency_step))}] [incr order] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $stepped]] { lindex $entry 2 }]

    # The ends stay near the scan ports, as the stitch left them, because the top times the
    # chains' port paths in one cycle: the leaf of the flop nearest the ports goes last, with
    # that flop last, and the leaf of the nearest flop on another leaf goes first, that flop first
    set by_distance [lsort -real -index 0 [lmap entry $part {
      lassign $entry latency inst
      lassign [centre_of [$inst getBBox]] x y
      list [expr {hypot($x - $hub_x, $y - $hub_y)}] $inst $latency
    }]]
    # Of the flops nearest the ports, the chain ends on the one whose output comes earliest (clock
    # arrival and load_step ps for each load on QN) and starts on the one clocked latest, because
    # the top times both port paths in one cycle from the far south lane to the north edge
    set near [lrange $by_distance 0 [expr {$end_choices - 1}]]
    set last [lindex [lsort -real -index 0 [lmap entry $near {
      lassign $entry distance inst latency
      list [expr {$latency + $load_step * [llength [scan_loads [[$inst findITerm QN] getNet]]]}] $inst
    }]] 0 1]
    set first ""
    foreach entry [lsort -real -decreasing -index 2 $near] {
      if {[leaf_of [lindex $entry 1]] ne [leaf_of $last]} { set first [lindex $entry 1]; break }
    }
    set head {}
    set middle {}
    set tail {}
    foreach inst $ordered {
      if {[leaf_of $inst] eq [leaf_of $last]} {
        if {$inst ne $last} { lappend tail $inst }
      } elseif {$first ne "" && [leaf_of $inst] eq [leaf_of $first]} {
        if {$inst ne $first} { lappend head $inst }
      } else {
        lappend middle $inst
      }
    }
    set ordered [concat [expr {$first eq "" ? {} : [list $first]}] $head $middle $tail [list $last]]

    # A synchronizer's first stage never ends a chain
    set end [lindex $ordered end]
    if {[string match $sync_first_stage [$end getName]] && [llength $ordered] > 1} {
      set ordered [lreplace $ordered end-1 end $end [lindex $ordered end-1]]
    }

    # Rewire: each SI to the QN net of the flop before it, the port's sink to the last QN
    set from [dict get $heads $chain]
    set previous ""
    foreach inst $ordered {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $from
      set from [[$inst findITerm QN] getNet]
      set leaf [leaf_of $inst]
      if {$previous ne "" && $leaf ne $previous} { incr hops_after }
      set previous $leaf
    }
    # The port buffer is dont_touch, which stops a reconnection, so it is lifted for the move
    lassign [dict get $tails $chain] kind sink
    if {$kind eq "iterm"} {
      set buffer [$sink getInst]
      set kept [$buffer isDoNotTouch]
      $buffer setDoNotTouch 0
      $sink disconnect
      $sink connect $from
      $buffer setDoNotTouch $kept
    } else {
      $sink disconnect
      $sink connect $from
    }
    puts [format "scan chain %2d  %-10s %5d flops" $chain $clock [llength $ordered]]
  }
}

# CELLS LEFT WITHOUT LOADS
set removed 0
set scan_buffers [lsort -unique $scan_buffers]
set changed 1
while {$changed} {
  set changed 0
  foreach inst $scan_buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [scan_loads $output]] || [llength [$output getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    set scan_buffers [lsearch -all -inline -not -exact $scan_buffers $inst]
    incr removed
    set changed 1
  }
}
puts "scan reorder: hops between leaves $hops_before -> $hops_after, $removed shift buffers and inverters removed"
