set ::env(FROM_STAGE) cts
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
global_route -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt
run_hook post_global_route

# TIMING REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
if {![info exists route_repair_design]} {
  set route_repair_design 1
}
if {$route_repair_design} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 50
# Delay cells are weak, and one on a long wire breaks the slew limit
if {$route_repair_design} {
  repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/grt_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage grt
