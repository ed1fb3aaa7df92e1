# A level with a hold ECO after routing finishes from that stage (FINAL_FROM)
set ::env(FROM_STAGE) [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_level_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FILL
# Filler cells only, in each Vt so that the implant layers close: decap cells would count as
# logic in the utilization figure
set fill_cells {}
foreach vt $cell_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DATABASE AND NETLIST
# Written before extraction, which leaves the router's patches out of the database
write_stage final

# PARASITICS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_to $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef
reread_constraints_on_wires
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
set report_stage final
source $flow_dir/common/report.tcl
