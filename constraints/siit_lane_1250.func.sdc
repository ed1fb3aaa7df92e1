# CORE CLOCK
# The 1.25 GHz speed grade: 800 ps. The port budgets are those of the 1.125 GHz revisions, so
# that the grade drops into their place; only the scan pins differ (see SCAN).
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FUNCTIONAL MODE
# scan_en is low in functional operation, and shift is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM MACROS
# The macros have a typical view only, so they take twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# PORT DRIVERS AND LOADS
# Every pin of the partition faces a top-level repeater or another partition's port register,
# so an LVT BUFx2 drives each input and 5 fF, a buffer input and its stub, loads each output.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Pins that face another partition's port register or a register of the top take a minimum
# delay of 20 ps each way, from the mean clock arrival on both sides. Each driver's own check
# holds its outputs 20 ps or more after its mean arrival (its minimum output delay of -20), and
# the receiver repairs hold against that. The flat timing run checks each pair. The outputs
# that face the top's own ports (in_tready and the egress) keep a minimum of 0, as those ports
# do, and the ingress pins and out_tready take less, below.
set partition_hold 20

# The ingress pins face the top's input ports, which are timed from the top's mean arrival with
# a minimum of 0. Against this partition's registers the top's clock path adds about 300 ps that
# is not shared, whose derates cost 25 to 30 ps more than the partition sees alone (run r18:
# 2,902 delay cells at the top on top of the lane's own). The ingress pins take a minimum of
# -30 ps, so that hold is paid here, beside the registers, and not again at the top.
#
# out_tready takes -15 ps. It reaches the output stage's clock gates, whose enables bind its
# setup (20 to 30 ps left at the slow corner), and the stage's flags, which bind its hold: the
# lane alone read +5 ps there with a minimum of 0, and the top, whose clock path to the
# partition adds derates that the lane does not see, was left 1 to 6 ps between the two and
# missed hold by 5.4 ps on out0_tready (run r50, first top). At -15 ps the lane delays the
# flags' branch beside its registers, which now sit at the pin with 43 ps or more of setup, and
# leaves the clock gates' branch as it is. (With the flags spread along a long branch, -30 ps
# had left them 24.7 ps short, run r47.)
set top_port_hold 30
set out_tready_hold 15

# INGRESS, WEST
set_input_delay {*}$outside -max 500 [get_ports {in_tdata in_tkeep in_tlast in_tvalid}]
set_input_delay {*}$outside -min -$top_port_hold [get_ports {in_tdata in_tkeep in_tlast in_tvalid}]
set_output_delay {*}$outside -max 455 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# EGRESS, EAST
set_output_delay {*}$outside -max 455 [get_ports {out_tdata out_tkeep out_tlast out_tvalid out_exc_valid out_exc_code}]
set_output_delay {*}$outside -min 0 [get_ports {out_tdata out_tkeep out_tlast out_tvalid out_exc_valid out_exc_code}]
set_input_delay {*}$outside -max 500 [get_ports out_tready]
set_input_delay {*}$outside -min -$out_tready_hold [get_ports out_tready]

# LOOKUP, MAP-FACING
set_output_delay {*}$outside -max 600 [get_ports {lkq_valid lkq_key lkq_tag}]
set_output_delay {*}$outside -min -$partition_hold [get_ports {lkq_valid lkq_key lkq_tag}]
set_input_delay {*}$outside -max 600 [get_ports {lkq_credit lkr_*}]
set_input_delay {*}$outside -min $partition_hold [get_ports {lkq_credit lkr_*}]

# CONFIGURATION AND COUNTER EVENTS
set_input_delay {*}$outside -max 600 [get_ports cfg_*]
set_input_delay {*}$outside -min $partition_hold [get_ports cfg_*]
set_output_delay {*}$outside -max 600 [get_ports evt_*]
set_output_delay {*}$outside -min -$partition_hold [get_ports evt_*]

# RESET
# rst_n comes from a reset register of the top that stands beside the pin, and fans out to
# every control register here, so it takes only 300 ps outside the partition.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min $partition_hold [get_ports rst_n]

# SCAN
# With scan_en low the scan pins carry no function: scan_in reaches only the scan inputs of flops
# whose multiplexers select the functional data, and scan_out only the top's scan ports. Shift is
# timed in the shift mode at 10 ns, as the top times its scan ports in shift alone. Here they take
# a nominal 50 ps outside and keep the rest of the period, where the 1.125 GHz revisions spent
# 600 ps of it. (The sign-off's sdc check refused a budget of 0 there, "max above 0", run r25.)
set_input_delay {*}$outside -max 50 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 50 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
