set ::env(FROM_STAGE) place
source $::env(FLOW_DIR)/common/open.tcl

# CLOCK TREE
source $flow_dir/$::env(LEVEL)/clock.tcl
run_hook post_clock_tree
source $flow_dir/common/scan_reorder.tcl
detailed_placement

# PORT BUDGETS FROM THE TREE
# The constraints count port delays from the mean clock arrival at the registers, which exists
# only once the tree stands, so they are read again and the clocks propagated.
set ::clock_tree_built 1
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
reread_constraints_on_wires
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# A level can leave electrical repair to placement (route_repair_design 0 in its setup)
if {![info exists route_repair_design]} {
  set route_repair_design 1
}
if {$route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
# Hold waits for global routing. On placement estimates the tree's branches came out apart from
# extraction by up to 20 ps, and the hold cells that this stage put in were 15 to 20 ps more than
# the routed paths needed (lane inputs, run r18).
# Delay cells are weak, and one on a long wire breaks the slew limit
if {$route_repair_design} {
  repair_design
}
run_hook post_clock_repair
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage cts
