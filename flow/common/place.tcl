set ::env(FROM_STAGE) global_place
source $::env(FLOW_DIR)/common/open.tcl

# PORT BUFFERS
# Every switching port meets a buffer, so the port's load and drive stay those of one cell. The
# buffers are kept from later repairs, which took one off the lane's critical response port.
buffer_ports -inputs -outputs
set_dont_touch [get_cells -quiet {input* output*}]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
run_hook post_repair_design

# TIMING REPAIR
# Setup only: hold is repaired once the clock tree stands
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
run_hook post_repair_timing

# SPARE CLUSTERS
if {$spares_after_repair} {
  source $flow_dir/common/spares.tcl
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
check_supplies
source $flow_dir/common/report.tcl
write_stage place
