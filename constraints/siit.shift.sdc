# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# APB CLOCK
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 27 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# CLOCK CROSSINGS
# apb_pclk and core_clk are asynchronous, and every crossing goes through a synchronizer or a
# handshake that holds its data stable behind one. Each crossing is bounded to 800 ps, under
# one core period, without clock latency, and its hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk] 800
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk] 800
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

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

# DATA PORTS
set data_inputs [get_ports {in*_tdata in*_tkeep in*_tlast in*_tvalid out*_tready scan_in[6:0] scan_in[79:8]}]
set data_outputs [get_ports {in*_tready out*_tdata out*_tkeep out*_tlast out*_tvalid out*_exc_valid out*_exc_code scan_out[6:0] scan_out[79:8]}]
set_input_delay {*}$core_outside -max 5000 $data_inputs
set_input_delay {*}$core_outside -min 0 $data_inputs
set_output_delay {*}$core_outside -max 5000 $data_outputs
set_output_delay {*}$core_outside -min 0 $data_outputs

# SCAN ENABLE
# scan_en switches the scan multiplexers and clock gates of both domains. It is timed against
# core_clk, which clocks all but the APB domain, with the shift budget. Its paths into the APB
# domain (chain 7 and that domain's clock gates) cross clocks, so they take the crossings' false
# hold, and are bounded to one shift period from the core clock's edge instead of the 800 ps
# of a synchronizer's first stage, since scan_en has all of a shift cycle, and 5 ns of it
# outside the block, to settle before the next edge of either clock.
set_input_delay {*}$core_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk] 10000

# APB AND ITS SCAN CHAIN, NORTH
# Chain 7 holds the APB domain and shifts on apb_pclk.
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[7]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_pready apb_prdata apb_pslverr scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_pready apb_prdata apb_pslverr scan_out[7]}]

# ASYNCHRONOUS RESETS
# As in the functional mode: each pin is related to both clocks, so the synchronizers' first
# stages are timed, and bounded like a clock crossing to 800 ps without clock latency. Hold is
# dropped because the second stage resolves either edge.
set_input_delay {*}$core_outside 0 [get_ports {core_rst_n apb_presetn}]
set_input_delay {*}$apb_outside 0 [get_ports {core_rst_n apb_presetn}] -add_delay
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}] 800
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
