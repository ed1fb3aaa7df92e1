set output $::env(MARGIN_OUTPUT)
set level $::env(LEVEL)
set database $::env(BUILD_DIR)/final.odb
set parasitics [expr {[info exists ::env(MARGIN_PARASITICS)] ? $::env(MARGIN_PARASITICS) : "$::env(BUILD_DIR)/final.spef"}]

# MARGINS
# Setup in ps at the slow corner, hold at the fast one, distances in um between cell centres
set lane_setup_margin 100.0
set map_setup_margin 150.0
set spare_radii {25.0 50.0}
set logic_spares_wanted 4

set lines {}
set flags 0
proc say {text} {
  puts $text
  lappend ::lines $text
}

proc flag {text} {
  say "FLAG $text"
  incr ::flags
}

proc finish {status} {
  set channel [open $::output w]
  puts $channel [join $::lines \n]
  close $channel
  exit $status
}

proc give_up {text} {
  say "FAIL $text"
  finish 1
}

# DATABASE AND PARASITICS
# Opened as the final stage reports it: both corners, propagated clocks and the routed SPEF
if {$level ni {siit_lane siit_map}} {
  give_up "no B0 margins are defined for level $level"
}
foreach file [list $database $parasitics] {
  if {![file isfile $file] || ![file readable $file]} {
    give_up "$file can't be read"
  }
}
if {[info exists ::env(CORNERS)] && [lsort $::env(CORNERS)] ne {fast slow}} {
  give_up "CORNERS must be \"slow fast\", not \"$::env(CORNERS)\""
}
set ::env(FROM_STAGE) final
if {[catch {source $::env(FLOW_DIR)/common/open.tcl} message]} {
  give_up "can't open $database: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $parasitics} message]} {
  give_up "can't read $parasitics: $message"
}

# REGISTERS
# Database names keep the escapes of their brackets; matching is done without them
proc plain {name} { string map {\\ {}} $name }

proc registers_matching {expression} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp $expression [plain [$inst getName]]]} { lappend found $inst }
  }
  lsort -dictionary -command {apply {{a b} {string compare -nocase [plain [$a getName]] [plain [$b getName]]}}} $found
}

proc sta_cell {inst} { get_cells [list [$inst getName]] }

proc data_pin {inst} { get_pins [list [$inst getName]/D] }

# TIMING
# Worst slack of the paths found, or an empty string when none is timed. Paths into a scan
# input are left out: the chains are timed in shift mode, and B0 leaves them alone.
proc worst_path {args} {
  set best {}
  foreach end [find_timing_paths {*}$args -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[string match */SI $endpoint]} continue
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
    }
  }
  return $best
}

proc slack_of {what args} {
  set path [worst_path {*}$args]
  if {$path eq ""} {
    give_up "no timed path for $what"
  }
  return $path
}

proc ps {path} { format %.1f [lindex $path 0] }

# FREE SPARES
# As the spare report counts them: signal inputs on the cluster's tie net and outputs that reach
# no input pin and no port
set tie_nets {}
set spares {}
foreach inst [[block] getInsts] {
  if {[regexp {^spare_[0-9]+_tie$} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set tie_nets [[$iterm getNet] getName] 1 }
    }
  } elseif {[regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    lappend spares $inst
  }
}

proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { return 0 }
      foreach other [$net getITerms] {
        if {$other ne $iterm && [$other isInputSignal]} { return 0 }
      }
    } elseif {$net eq "NULL" || ![dict exists $::tie_nets [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set free_spares {}
set kinds {}
foreach inst $spares {
  if {![spare_free $inst]} continue
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
  lappend free_spares [list $kind [[$inst getMaster] isSequential] {*}[centre $inst]]
  dict set kinds $kind 1
}
set kinds [lsort -dictionary [dict keys $kinds]]
if {![llength $free_spares]} {
  give_up "no free spare cells in $database"
}

# Per kind: count within each radius and distance to the nearest; logic spares within the first
# radius are counted apart, flops and ties left out
proc spares_near {inst} {
  lassign [centre $inst] x y
  set near {}
  foreach kind $::kinds {
    dict set near $kind [list 0 0 inf]
  }
  set logic 0
  foreach spare $::free_spares {
    lassign $spare kind sequential sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    lassign [dict get $near $kind] inner outer nearest
    if {$distance <= [lindex $::spare_radii 0]} {
      incr inner
      if {!$sequential} { incr logic }
    }
    if {$distance <= [lindex $::spare_radii 1]} { incr outer }
    dict set near $kind [list $inner $outer [expr {min($nearest, $distance)}]]
  }
  dict set near logic $logic
  return $near
}

proc distance_text {distance} {
  expr {$distance == inf ? "-" : [format %.1f $distance]}
}

# Kind by kind table, one column per register or group: within 25 um / within 50 um, nearest
proc spare_table {columns} {
  lassign $::spare_radii inner outer
  say [format "Free spares (n<=%.0f/n<=%.0f nearest_um)" $inner $outer]
  set header [format "  %-10s" kind]
  foreach {title near} $columns { append header [format " %16s" $title] }
  say $header
  foreach kind $::kinds {
    set row [format "  %-10s" $kind]
    foreach {title near} $columns {
      lassign [dict get $near $kind] count_inner count_outer nearest
      append row [format " %16s" [format "%d/%d %s" $count_inner $count_outer [distance_text $nearest]]]
    }
    say $row
  }
  set row [format "  %-10s" "logic<=[format %.0f $inner]"]
  foreach {title near} $columns { append row [format " %16d" [dict get $near logic]] }
  say $row
}

proc check_spares {name near} {
  set logic [dict get $near logic]
  if {$logic < $::logic_spares_wanted} {
    flag [format "%s: %d free logic spares within %.0f um, fewer than %d" \
      $name $logic [lindex $::spare_radii 0] $::logic_spares_wanted]
  }
}

say "B0 margins on A0 $level ($database, $parasitics)"
say ""

# LANE
# The cut and flag registers and the four they read. B0 puts about two gates in front of cut
# and flag, so their D paths want 100 ps of setup today.
if {$level eq "siit_lane"} {
  set names {cut flag df frag_in gt20 gt28}
  set registers {}
  foreach name $names {
    set found [registers_matching "^u_egress\\.u_prepare\\.$name\\\$"]
    if {[llength $found] != 1} {
      give_up "u_egress.u_prepare.$name matches [llength $found] registers, not one"
    }
    dict set registers $name [lindex $found 0]
  }
  set sources {}
  foreach name {df frag_in gt20 gt28} { lappend sources [sta_cell [dict get $registers $name]] }

  say "Timing (ps; setup slow, hold fast; out paths leave scan inputs out)"
  say [format "  %-8s %9s %9s %9s %9s %12s  %s" register in_setup in_hold out_setup out_hold from_reads "worst out path ends at"]
  foreach name $names {
    set inst [dict get $registers $name]
    set in_setup [slack_of "$name D setup" -to [data_pin $inst] -path_delay max -scenes slow]
    set in_hold [slack_of "$name D hold" -to [data_pin $inst] -path_delay min -scenes fast]
    set out_setup [slack_of "$name out setup" -from [sta_cell $inst] -path_delay max -scenes slow]
    set out_hold [slack_of "$name out hold" -from [sta_cell $inst] -path_delay min -scenes fast]
    set from_sources "-"
    if {$name in {cut flag}} {
      set path [worst_path -from $sources -to [data_pin $inst] -path_delay max -scenes slow]
      if {$path ne ""} { set from_sources [ps $path] }
    }
    say [format "  %-8s %9s %9s %9s %9s %12s  %s" $name [ps $in_setup] [ps $in_hold] [ps $out_setup] [ps $out_hold] \
      $from_sources [lindex $out_setup 2]]
    dict set timing $name [list $in_setup $in_hold $out_setup $out_hold]
  }
  say "  from_reads: worst setup from df, frag_in, gt20 and gt28 into the D pin, where A0 has such a path"
  say ""

  set columns {}
  foreach name $names {
    set near [spares_near [dict get $registers $name]]
    lappend columns $name $near
    dict set proximity $name $near
  }
  spare_table $columns
  say ""

  foreach name $names {
    lassign [dict get $timing $name] in_setup in_hold out_setup out_hold
    if {$name in {cut flag} && [lindex $in_setup 0] < $lane_setup_margin} {
      flag [format "%s D setup %.1f ps, under %.0f ps (from %s)" $name [lindex $in_setup 0] $lane_setup_margin [lindex $in_setup 1]]
    }
    foreach {what path} [list "D hold" $in_hold "out hold" $out_hold "out setup" $out_setup] {
      if {[lindex $path 0] < 0} {
        flag [format "%s %s %.1f ps, negative (%s to %s)" $name $what {*}$path]
      }
    }
    check_spares "u_egress.u_prepare.$name" [dict get $proximity $name]
  }
}

# MAP
# Each bank's read_mtu to resp_mtu, where B0 puts the path MTU floor; the specification asks
# 150 ps of setup there
if {$level eq "siit_map"} {
  say "Timing read_mtu to resp_mtu (ps; setup slow, hold fast)"
  say [format "  %-6s %9s  %-14s %9s  %-14s" bank setup "worst setup at" hold "worst hold at"]
  set columns {}
  set bank_paths {}
  set bank_shared {}
  set register_count 0
  foreach bank {0 1 2 3} {
    set reads [registers_matching "^g_bank\\\[$bank\\\]\\.u_bank\\.read_mtu\\\[\[0-9\]+\\\]\\\$"]
    set responses [registers_matching "^g_bank\\\[$bank\\\]\\.u_bank\\.resp_mtu\\\[\[0-9\]+\\\]\\\$"]
    if {[llength $reads] != 16 || [llength $responses] != 16} {
      give_up "bank $bank: [llength $reads] read_mtu and [llength $responses] resp_mtu registers, not 16 each"
    }
    set from {}
    set to {}
    foreach inst $reads { lappend from [sta_cell $inst] }
    foreach inst $responses { lappend to [data_pin $inst] }
    set setup [slack_of "bank $bank read_mtu to resp_mtu setup" -from $from -to $to -path_delay max -scenes slow]
    set hold [slack_of "bank $bank read_mtu to resp_mtu hold" -from $from -to $to -path_delay min -scenes fast]
    regexp {resp_mtu\[[0-9]+\]} [lindex $setup 2] setup_end
    regexp {resp_mtu\[[0-9]+\]} [lindex $hold 2] hold_end
    say [format "  %-6s %9s  %-14s %9s  %-14s" $bank [ps $setup] $setup_end [ps $hold] $hold_end]
    dict set bank_paths $bank [list $setup $hold]

    # Worst bit of the bank for each figure: fewest spares, farthest nearest
    set worst {}
    foreach inst [concat $reads $responses] {
      set near [spares_near $inst]
      dict set proximity [plain [$inst getName]] $near
      incr register_count
      if {$worst eq ""} {
        set worst $near
        continue
      }
      foreach kind $kinds {
        lassign [dict get $worst $kind] inner outer nearest
        lassign [dict get $near $kind] new_inner new_outer new_nearest
        dict set worst $kind [list [expr {min($inner, $new_inner)}] [expr {min($outer, $new_outer)}] [expr {max($nearest, $new_nearest)}]]
      }
      dict set worst logic [expr {min([dict get $worst logic], [dict get $near logic])}]
    }
    lappend columns "bank $bank" $worst

    # Logic spares that at least one register of the bank has within the first radius
    set shared 0
    set points {}
    foreach inst [concat $reads $responses] { lappend points [centre $inst] }
    foreach spare $free_spares {
      lassign $spare kind sequential sx sy
      if {$sequential} continue
      foreach point $points {
        if {hypot($sx - [lindex $point 0], $sy - [lindex $point 1]) <= [lindex $spare_radii 0]} {
          incr shared
          break
        }
      }
    }
    lappend bank_shared $shared
  }
  say ""
  spare_table $columns
  set row [format "  %-10s" "any<=[format %.0f [lindex $spare_radii 0]]"]
  foreach shared $bank_shared { append row [format " %16d" $shared] }
  say $row
  say "  each bank column gives the worst of its 32 read_mtu and resp_mtu registers; any: logic"
  say "  spares within reach of at least one of them"
  say ""

  dict for {bank paths} $bank_paths {
    lassign $paths setup hold
    if {[lindex $setup 0] < $map_setup_margin} {
      flag [format "bank %s read_mtu to resp_mtu setup %.1f ps, under %.0f ps (%s to %s)" \
        $bank [lindex $setup 0] $map_setup_margin [lindex $setup 1] [lindex $setup 2]]
    }
    if {[lindex $hold 0] < 0} {
      flag [format "bank %s read_mtu to resp_mtu hold %.1f ps, negative (%s to %s)" $bank {*}$hold]
    }
  }
  dict for {name near} $proximity {
    check_spares $name $near
  }
  say [format "%d registers measured for spares" $register_count]
}

say [format "%d flags" $flags]
finish 0
