# CORE CLOCK
# The 1.25 GHz speed grade: 800 ps. The stream and APB budgets are those of the 1.125 GHz
# revisions; the scan ports are timed in the shift mode alone (see SCAN).
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB CLOCK
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# CLOCK CROSSINGS
# apb_pclk and core_clk are asynchronous, and every crossing goes through a synchronizer or a
# handshake that holds its data stable behind one. Each crossing is bounded to 700 ps, under
# one core period, without clock latency, and its hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk] 700
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk] 700
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# FUNCTIONAL MODE
# scan_en is low in functional operation, and shift is timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# INGRESS, WEST
set_input_delay {*}$core_outside -max 400 [get_ports {in*_tdata in*_tkeep in*_tlast in*_tvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {in*_tdata in*_tkeep in*_tlast in*_tvalid}]
set_output_delay {*}$core_outside -max 355 [get_ports in*_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in*_tready]

# EGRESS, EAST
set_output_delay {*}$core_outside -max 355 [get_ports {out*_tdata out*_tkeep out*_tlast out*_tvalid out*_exc_valid out*_exc_code}]
set_output_delay {*}$core_outside -min 0 [get_ports {out*_tdata out*_tkeep out*_tlast out*_tvalid out*_exc_valid out*_exc_code}]
set_input_delay {*}$core_outside -max 400 [get_ports out*_tready]
set_input_delay {*}$core_outside -min 0 [get_ports out*_tready]

# APB, NORTH
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_pready apb_prdata apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_pready apb_prdata apb_pslverr}]

# SCAN, NORTH
# With scan_en low the scan ports carry no function: scan_in reaches only the scan inputs of
# flops whose multiplexers select the functional data, and scan_out follows flops that shift
# nothing. The specification binds them in the shift mode alone (5 ns there), so in this mode
# they take a nominal 50 ps outside and keep the rest of the period (the partitions' sign-off
# refused a budget of 0 for their scan pins, "max above 0", run r25). Chain 7 holds the APB
# domain, so its pins are timed against apb_pclk.
set_input_delay {*}$core_outside -max 50 [get_ports {scan_en scan_in[6:0] scan_in[79:8]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[6:0] scan_in[79:8]}]
set_output_delay {*}$core_outside -max 50 [get_ports {scan_out[6:0] scan_out[79:8]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[6:0] scan_out[79:8]}]
set_input_delay {*}$apb_outside -max 50 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 50 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous at the pins and enter a reset synchronizer in each clock domain.
# The input delays relate each pin to both clocks, so the synchronizers' first stages are timed
# and not left unconstrained.
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n apb_presetn}]
set_input_delay {*}$apb_outside 0 [get_ports {core_rst_n apb_presetn}] -add_delay

# The pins have no clock relation, so instead of a port budget each reset is bounded like a
# clock crossing, to 700 ps without clock latency, under one core period.
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}] 700

# Hold is dropped because the first stage may take the new level on either edge, and the
# second stage resolves it.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
