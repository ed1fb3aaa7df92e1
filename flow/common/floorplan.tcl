set flow_dir $::env(FLOW_DIR)
source $flow_dir/$::env(LEVEL)/setup.tcl
source $flow_dir/common/procs.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/load.tcl

# NETLIST AND CONSTRAINTS
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
if {[llength $signal_wire_layers]} {
  set_wire_rc -signal -layers $signal_wire_layers
}

# OUTLINE, MACROS AND PINS
source $flow_dir/$::env(LEVEL)/floorplan.tcl
check_macros
check_ports
set_routing_layers -signal $min_layer-$max_layer

# KEEP-OUTS AND TAPS
# Rows stop a pin channel's width from each macro's sides and a halo from its top and bottom, so
# the pin channels hold wires only. Row pieces shorter than short_row would get no tap and are dropped.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $pin_channel -halo_width_y $macro_halo -row_min_width $short_row
run_hook post_tapcell

# POWER GRID
source $flow_dir/common/pdn.tcl
check_supplies -floorplanning
clear_pins_of_straps

# SCAN FLOPS
source $flow_dir/common/scan_swap.tcl

check_constraints
run_hook post_floorplan
write_stage floorplan
