set ::env(FROM_STAGE) final
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/final.spef

# LEF ABSTRACT
# Written with the slow view; the layout is the same at every corner
set corner $::env(VIEW_CORNER)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$design.lef
}

# TIMING VIEW
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(BUILD_DIR)/$design.$corner.lib
