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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT DRIVERS AND LOADS
# As in the functional mode: a top-level LVT BUFx2 drives each input, and 5 fF loads each output.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ALL PORTS
# scan_en is a data input like the others, because its change between shift and capture reaches
# every scan multiplexer and clock gate. Minimum delays as in the functional mode: 20 ps each way
# on pins that face another partition or a register of the top, 0 on those that face the top's
# own ports.
set partition_hold 20
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min $partition_hold [get_ports {lkq*_valid lkq*_key lkq*_tag hst_req hst_valid hst_write hst_addr hst_key hst_mtu hst_row rst_n}]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
set_output_delay {*}$outside -min -$partition_hold [get_ports {lkq*_credit lkr01_* lkr23_* hst_ack hst_ready hst_raddr hst_rkey hst_rmtu hst_rvalid evt_*}]
