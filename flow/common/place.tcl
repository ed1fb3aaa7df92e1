set ::env(FROM_STAGE) global_place
source $::env(FLOW_DIR)/common/open.tcl

# PORT BUFFERS
# Every switching port meets a buffer, so the port's load and drive stay those of one cell. The
# buffers are kept from later repairs, which took one off the lane's critical response port.
buffer_ports -inputs -outputs
# A level may give the port buffers of some ports another cell (port_buffer_cells: pairs of
# patterns and a cell), such as a delay cell at an input that needs delay for hold and has setup
# to spare, where one cell then serves as buffer and delay. It may also ask for a buffer on every
# input that buffer_ports left bare (buffer_bare_inputs).
if {[info exists port_buffer_cells]} {
  foreach {patterns cell} $port_buffer_cells {
    port_buffer_cell $patterns $cell
  }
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
