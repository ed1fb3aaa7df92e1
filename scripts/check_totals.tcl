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

# TARGETS
# The specification plans about 122,000 placed cells and 44 SRAM macros. The cell total fails
# only above the sign-off's size bar, 1.5 times the estimate, and the macro count must match.
set cell_estimate 122000
set size_bar 1.5
set macro_target 44

# LEVELS
# Placed cells are standard cells without taps, fill and decap cells. A block instance whose
# master is one of the levels read here is a partition, and any other block is a macro.
set cells {}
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
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend masters [$master getName]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      incr count
    }
  }
  dict set cells $level $count
  dict set blocks $level $masters
  ord::clear
}
if {[dict size $cells] != [llength $inputs]} {
  verdict 0 "[dict size $cells] of [llength $inputs] databases read"
  finish
}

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
  set text "INFO $level: [dict get $cells $level] placed cells and $own macros of its own"
  if {[llength $partitions]} { append text ", partitions [join $partitions {, }]" }
  puts $text
}

# TOTALS
lassign [flat $top] total_cells total_macros
set ratio [expr {double($total_cells) / $cell_estimate}]
verdict [expr {$ratio <= $size_bar}] [format "%d placed cells over the levels of %s, %.2f times the estimate of %d, at most %.1f times (the sign-off's size bar)" \
  $total_cells $top $ratio $cell_estimate $size_bar]
verdict [expr {$total_macros == $macro_target}] "$total_macros macros over the levels of $top, exactly $macro_target"

finish
