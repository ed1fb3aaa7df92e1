# Every timed end of a routed level in one session of the router, beside sign-off's reading of
# the same end. Environment: the layout's (LEVEL, FLOW_DIR, PLATFORM_DIR, BUILD_ROOT, BUILD_DIR,
# SDC_FILE, CORNERS), FROM_STAGE, CORR_SPEF (the parasitics), CORR_ORDER (signoff: constraints
# read once, after the parasitics, as sign-off reads them; flow: read before them, as the
# flow's stages open a database, and again after them where the level rereads them),
# CORR_SIGNOFF (corner=file pairs of sign-off's timing facts, sta.tsv), CORR_MENDS (1: the
# timer and output budgets as sign-off's, constraints read again on the wires; 0: the timer and
# budgets as the router has them; else all as the level sets them) and CORR_OUT.
set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(LEVEL)/setup.tcl
if {$::env(CORR_MENDS) in {0 1}} {
  set timing_as_signoff $::env(CORR_MENDS)
  set signoff_port_budgets $::env(CORR_MENDS)
}
if {$::env(CORR_MENDS) eq "1"} {
  set reread_constraints_on_wires 1
}
source $flow_dir/common/procs.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/load.tcl
source [file dirname [info script]]/classes.tcl

read_db $::env(BUILD_DIR)/$::env(FROM_STAGE).odb
set ::clock_tree_built 1
switch -- $::env(CORR_ORDER) {
  signoff {
    read_spef $::env(CORR_SPEF)
    read_level_constraints $::env(SDC_FILE)
  }
  flow {
    read_level_constraints $::env(SDC_FILE)
    read_spef $::env(CORR_SPEF)
    reread_constraints_on_wires
  }
  default { error "correlate: CORR_ORDER is signoff or flow, not $::env(CORR_ORDER)" }
}
set_propagated_clock [all_clocks]

# CLASS MEMBERSHIP
# A point is a port name or an instance pin; regs match the instance of a register
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set macro_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_insts [$inst getName] 1 }
}
proc point_in {spec point} {
  lassign $spec kind pattern
  set slash [string last / $point]
  set inst [expr {$slash < 0 ? "" : [string range $point 0 [expr {$slash - 1}]]}]
  switch -- $kind {
    all { return 1 }
    ports { return [expr {$inst eq "" && [string match $pattern $point]}] }
    macros { return [dict exists $::macro_insts $inst] }
    regs {
      if {![dict exists $::registers $inst]} { return 0 }
      foreach one $pattern {
        if {[string match $one $inst]} { return 1 }
      }
      return 0
    }
    default { error "unknown point kind $kind" }
  }
}
proc classes_of {start end} {
  set names {}
  foreach class $::classes($::design) {
    lassign $class name from to
    if {[point_in $from $start] && [point_in $to $end]} { lappend names $name }
  }
  join $names ,
}

# SIGN-OFF'S ENDS
# slack rows of sta.tsv: kind, check, flag, slack in ns, end, start
set signoff {}
foreach pair [split $::env(CORR_SIGNOFF)] {
  lassign [split $pair =] corner file
  set facts [open $file]
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - delay check - slack end start
    set side [expr {$delay eq "max" ? "setup" : "hold"}]
    set key [list $corner $side $end]
    set value [list [expr {$slack * 1000.0}] $start]
    if {![dict exists $signoff $key] || [lindex $value 0] < [lindex [dict get $signoff $key] 0]} {
      dict set signoff $key $value
    }
  }
  close $facts
}
if {![dict size $signoff]} { error "correlate: no slack rows in $::env(CORR_SIGNOFF)" }

# CLOCK ARRIVALS
# Midway between early and late at each register's clock pin, as the port budgets' mean counts them
set sinks {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  dict for {corner pins} [::clock_arrival::sinks [get_name $clock]] {
    dict for {pin time} $pins { dict set sinks $corner [get_full_name $pin] $time }
  }
}
proc clock_pin {point} {
  set slash [string last / $point]
  if {$slash < 0} { return "" }
  set inst [string range $point 0 [expr {$slash - 1}]]
  foreach pin [get_pins -quiet $inst/*] {
    if {[sta::is_clock $pin] || [get_property $pin is_clock]} { return [get_full_name $pin] }
  }
  return ""
}
proc sink_at {corner point} {
  set pin [clock_pin $point]
  set scene [expr {[llength $::flow_corners] > 1 ? $corner : [lindex [dict keys $::sinks] 0]}]
  if {$pin eq "" || ![dict exists $::sinks $scene $pin]} { return "" }
  format %.3f [dict get $::sinks $scene $pin]
}

# ENDS
# Times in ps. launch: clock arrival at the launching register, or the input's arrival at its
# port; capture: clock arrival at the capturing pin (reference pin for an output port);
# uncertainty and margin (setup or hold time, or the output's external delay) as the timer
# applies them.
set out [open $::env(CORR_OUT).tmp w]
puts $out [join {corner side end start slack arrival required launch capture crpr margin uncertainty \
  check signoff_start signoff_slack classes signoff_classes launch_pin launch_mid capture_pin capture_mid} \t]
set ps 1e12
set rows 0
foreach corner $flow_corners {
  set tag [dict get $corner_tags $corner]
  set scene [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 {*}$scene]
    foreach path $paths {
      if {[$path is_unconstrained]} continue
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      set slack [expr {[$path slack] * $ps}]
      set arrival [expr {[$path data_arrival_time] * $ps}]
      set required [expr {[$path data_required_time] * $ps}]
      set launch [expr {[get_property [lindex [get_property $path points] 0] arrival]}]
      set edge [expr {[$path target_clk_time] * $ps}]
      set capture [expr {[$path target_clk_arrival] * $ps - $edge}]
      set crpr [expr {[$path crpr] * $ps}]
      set margin [expr {[$path margin] * $ps}]
      if {$side eq "setup"} {
        set uncertainty [expr {$edge + $capture + $crpr - $margin - $required}]
      } else {
        set uncertainty [expr {$required - $edge - $capture - $crpr - $margin}]
      }
      set check [expr {[$path is_output_delay] ? "output" : [$path is_gated_clock] ? "gating" : "register"}]
      set key [list $tag $side $end]
      lassign [expr {[dict exists $signoff $key] ? [dict get $signoff $key] : {{} {}}}] signoff_slack signoff_start
      puts $out [join [list $tag $side $end $start [format %.3f $slack] [format %.3f $arrival] \
        [format %.3f $required] [format %.3f $launch] [format %.3f $capture] [format %.3f $crpr] \
        [format %.3f $margin] [format %.3f $uncertainty] $check $signoff_start \
        [expr {$signoff_slack eq "" ? "" : [format %.3f $signoff_slack]}] [classes_of $start $end] \
        [expr {$signoff_start eq "" ? "" : [classes_of $signoff_start $end]}] \
        [clock_pin $start] [sink_at $corner $start] [clock_pin $end] [sink_at $corner $end]] \t]
      incr rows
    }
  }
}
close $out
file rename -force $::env(CORR_OUT).tmp $::env(CORR_OUT)
puts "correlate: $rows ends of $flow_corners in $::env(CORR_ORDER) order written to $::env(CORR_OUT)"
