set ::env(FROM_STAGE) final
source $::env(FLOW_DIR)/common/open.tcl

# CONSTRAINTS AS ROUTED
# Read again once the tree is taken as built, so that each budget that counts from the mean clock
# arrival names its reference pin; the written file then needs no helper procedures.
set ::clock_tree_built 1
read_spef $::env(BUILD_DIR)/final.spef
read_constraints $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)

set handle [open $::env(HANDOFF_SDC)]
set written [read $handle]
close $handle
if {[string first "at_mean_arrival" $written] >= 0 || ![regexp {create_clock} $written]} {
  error "handoff_sdc: $::env(HANDOFF_SDC) holds no clock or still calls a helper"
}
puts "handoff_sdc: [llength [split $written \n]] lines in $::env(HANDOFF_SDC)"
