set ::env(FROM_STAGE) global_place
source $::env(FLOW_DIR)/common/open.tcl

# PORT BUFFERS
# Every switching port meets a buffer, so the port's load and drive stay those of one cell. The
# buffers are kept from later repairs, which took one off the lane's critical response port.
buffer_ports -inputs -outputs
# A level may list inputs whose port buffer is a delay cell (port_delay_buffers: patterns and a
# cell), for pins that need delay for hold at the fast corner and have setup to spare: one cell
# then serves as buffer and delay, where a buffer and delay cells served before. It may also ask
# for a buffer on every input that buffer_ports left bare (buffer_bare_inputs).
if {[info exists port_delay_buffers]} {
  port_delay_buffers {*}$port_delay_buffers
}
if {[info exists buffer_bare_inputs] && $buffer_bare_inputs} {
  buffer_bare_inputs
}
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
