set inputs $::env(CHECK_INPUTS)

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
  if {$::failures} {
    puts "check_totals: FAIL ($::failures failed)"
    exit 1
  }
  puts "check_totals: PASS"
  exit 0
}

# PLANNED PLACED CELLS
# Each level's logic at its synthesized count, the other kinds as measured on the routed layouts
# of run r16 (commit 5e3f402), and hold repair at 5% of the level's placed cells, as
# scripts/cell_plan.tcl derives them. A level, and the total over the planned copies of the
# levels, fails above its plan. The requirements' estimate of about 122,000 is printed beside
# the total.
#   level      placed cells  copies
set plan {
  siit_lane  52295         4
  siit_map   25693         1
  siit       22207         1
}
# A speed grade gives its own plan in CHECK_PLAN, in the same three columns
if {[info exists ::env(CHECK_PLAN)] && $::env(CHECK_PLAN) ne ""} {
  set plan $::env(CHECK_PLAN)
}
set hold_share_target 5.0
set cell_estimate 122000
set macro_target 44

set planned {}
set total_planned 0
if {[catch {llength $plan} length] || !$length || $length % 3} {
  verdict 0 "the plan table can't be read"
  finish
}
foreach {level level_cells level_copies} $plan {
  if {![string is digit -strict $level_cells] || $level_cells == 0 || ![string is digit -strict $level_copies] || $level_copies == 0} {
    verdict 0 "the plan of $level ($level_cells cells, $level_copies copies) is not a pair of positive counts"
    continue
  }
  dict set planned $level $level_cells
  incr total_planned [expr {$level_cells * $level_copies}]
}
if {$failures} finish

# LEVELS
# Placed cells are standard cells without taps, fill and decap cells. A block instance whose
# master is one of the levels read here is a partition, and any other block is a macro. Hold
# repair is counted by the names that the repair gives its cells (holdN).
set cells {}
set holds {}
set blocks {}
foreach input $inputs {
  if {![file isfile $input] || ![file readable $input]} {
    verdict 0 "database $input can't be read"
    continue
  }
  read_db $input
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    verdict 0 "database $input holds no block"
    ord::clear
    continue
  }
  set level [$block getName]
  set count 0
  set hold 0
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend masters [$master getName]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr count
      if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr hold }
    }
  }
  dict set cells $level $count
  dict set holds $level $hold
  dict set blocks $level $masters
  ord::clear
}
if {[dict size $cells] != [llength $inputs]} {
  verdict 0 "[dict size $cells] of [llength $inputs] databases read"
  finish
}
foreach level [dict keys $cells] {
  if {![dict exists $planned $level]} {
    verdict 0 "no planned cells for level $level"
  }
}
if {$failures} finish

# HIERARCHY
set instantiated {}
dict for {level masters} $blocks {
  foreach master $masters {
    if {[dict exists $cells $master]} { lappend instantiated $master }
  }
}
set tops {}
foreach level [dict keys $cells] {
  if {$level ni $instantiated} { lappend tops $level }
}
if {[llength $tops] != 1} {
  verdict 0 "one top level among [dict keys $cells] (found [llength $tops]: $tops)"
  finish
}
set top [lindex $tops 0]

proc flat {level} {
  set total_cells [dict get $::cells $level]
  set total_macros 0
  foreach master [dict get $::blocks $level] {
    if {[dict exists $::cells $master]} {
      lassign [flat $master] sub_cells sub_macros
      incr total_cells $sub_cells
      incr total_macros $sub_macros
    } else {
      incr total_macros
    }
  }
  list $total_cells $total_macros
}

# EACH LEVEL
dict for {level masters} $blocks {
  set partitions {}
  set own 0
  foreach master [lsort -unique $masters] {
    set copies [llength [lsearch -all -exact $masters $master]]
    if {[dict exists $cells $master]} {
      lappend partitions "$copies x $master"
    } else {
      incr own $copies
    }
  }
  set count [dict get $cells $level]
  set level_plan [dict get $planned $level]
  set hold [dict get $holds $level]
  set text "INFO $level: $own macros of its own"
  if {[llength $partitions]} { append text ", partitions [join $partitions {, }]" }
  puts [format "%s; hold repair %d cells, %.1f%% of its placed cells (planned at most %.0f%%)" \
    $text $hold [expr {$count ? 100.0 * $hold / $count : 0.0}] $hold_share_target]
  verdict [expr {$count <= $level_plan}] [format "%s: %d placed cells, %+.1f%% on its plan of %d, at most the plan" \
    $level $count [expr {100.0 * ($count - $level_plan) / $level_plan}] $level_plan]
}

# TOTALS
lassign [flat $top] total_cells total_macros
verdict [expr {$total_cells <= $total_planned}] [format "%d placed cells over the levels of %s, %+.1f%% on the plan of %d, at most the plan (requirements' estimate about %d, %.2f times)" \
  $total_cells $top [expr {100.0 * ($total_cells - $total_planned) / $total_planned}] $total_planned \
  $cell_estimate [expr {double($total_cells) / $cell_estimate}]]
verdict [expr {$total_macros == $macro_target}] "$total_macros macros over the levels of $top, exactly $macro_target"

finish
