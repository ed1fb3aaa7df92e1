# ENDS FOR THE HOLD ECO
# One session of one corner and one mode on the routed database, timed on sign-off's extraction
# of this same layout. The SDC is read after the parasitics, so that its port budgets count from
# the clock arrivals of the extracted wires (read before them, the lane's reference register
# stood 2.7 ps away from the mean at the fast corner). Writes the ends whose hold slack is under
# the level's eco_hold_margin and, at the slow corner, the ends whose setup slack is under its
# eco_setup_guard, with their slack in ps, to ECO_ENDS.
set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/load.tcl
source $flow_dir/$::env(LEVEL)/hold_eco.tcl

if {[llength $flow_corners] != 1} {
  error "hold_ends: one corner a session, not $flow_corners"
}
read_db $::env(BUILD_DIR)/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_spef $::env(ECO_SPEF)
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The checks of check_constraints, but for the unread input pins that the level names in
# eco_unread_ports (the top's apb_paddr[1:0]), which end at their port buffers once routed
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
puts $report
set unread [expr {[info exists eco_unread_ports] ? $eco_unread_ports : {}}]
set untimed {}
set listing 0
foreach line [split $report \n] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoints?\.} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Warning: } $line]} {
    error "hold_ends: $line"
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$name ni $unread} { lappend untimed $name }
    continue
  }
  set listing 0
}
if {[llength $untimed]} {
  error "hold_ends: untimed endpoints [join $untimed { }]"
}

if {![info exists eco_hold_margin] || ![info exists eco_setup_guard]} {
  error "hold_ends: the level sets no eco_hold_margin or eco_setup_guard"
}
set hold_margin_ps $eco_hold_margin
set setup_guard_ps $eco_setup_guard
set session "$flow_corners $::env(ECO_MODE)"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

set out [open $::env(ECO_ENDS).tmp w]
puts $out "# kind\tpin\tslack_ps\tsession"
puts $out "# session\t$session"
set counts {hold 0 setup 0}
set kinds {{hold min}}
if {$flow_corners eq "slow"} {
  lappend kinds {setup max}
}
foreach kind_delay $kinds {
  lassign $kind_delay kind delay
  set limit [expr {$kind eq "hold" ? $hold_margin_ps : $setup_guard_ps}]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts $out [format "%s\t%s\t%.3f\t%s" $kind $pin $slack $session]
    dict incr counts $kind
  }
}
close $out
file rename -force $::env(ECO_ENDS).tmp $::env(ECO_ENDS)
puts [format "%s: %d ends under %.1f ps of hold; %d ends under %.1f ps of setup" $session \
  [dict get $counts hold] $hold_margin_ps [dict get $counts setup] $setup_guard_ps]
