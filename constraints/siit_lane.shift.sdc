# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# As in the functional mode: a top-level LVT BUFx2 drives each input, and 5 fF loads each output.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ALL PORTS
# scan_en is a data input like the others, because its change between shift and capture reaches
# every scan multiplexer and clock gate. Minimum delays are 20 ps each way on pins that face
# another partition or a register of the top, and 0 on the others, the ingress pins and
# out_tready included (-30 ps in the functional mode).
set partition_hold 20
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min $partition_hold [get_ports {lkq_credit lkr_* cfg_* rst_n}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -min -$partition_hold [get_ports {lkq_valid lkq_key lkq_tag evt_*}]
