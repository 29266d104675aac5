# UNITS
set_units -time ps -capacitance fF

set period_core 855
set period_mgmt 10000

# CLOCKS
create_clock -name core_clk -period $period_core [get_ports core_clk]
create_clock -name mgmt_clk -period $period_mgmt [get_ports mgmt_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macro has a typical view only, so it carries 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode holds the scan controls low, so scan muxes pass D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
# Shift is timed in its own mode, so the scan enable is held inactive here.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set stream_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tvalid res_tready}]
set fill_inputs [get_ports {fill_tdata* fill_tkeep* fill_tlast fill_tvalid}]
set stream_outputs [get_ports {rx_tready res_tdata* res_tkeep* res_tlast res_tvalid}]
set fill_outputs [get_ports fill_tready]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ack reg_irq}]
set reset_inputs [get_ports {core_rst_n mgmt_rst_n}]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk mgmt_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $fill_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $register_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs

set_load 4 $stream_outputs
set_load 4 $fill_outputs
set_load 6 $register_outputs
set_load 6 $scan_outputs

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside_core [at_mean_arrival core_clk]
set outside_mgmt [at_mean_arrival mgmt_clk]

# Receive and result streams
set_input_delay {*}$outside_core -max 300 $stream_inputs
set_input_delay {*}$outside_core -min 0 $stream_inputs
set_output_delay {*}$outside_core -max 300 $stream_outputs
set_output_delay {*}$outside_core -min 0 $stream_outputs

# Host fill
set_input_delay {*}$outside_core -max 430 $fill_inputs
set_input_delay {*}$outside_core -min 0 $fill_inputs
set_output_delay {*}$outside_core -max 430 $fill_outputs
set_output_delay {*}$outside_core -min 0 $fill_outputs

# Register port
set_input_delay {*}$outside_mgmt -max 4000 $register_inputs
set_input_delay {*}$outside_mgmt -min 0 $register_inputs
set_output_delay {*}$outside_mgmt -max 4000 $register_outputs
set_output_delay {*}$outside_mgmt -min 0 $register_outputs

# Scan ports
# The scan flops' SI arcs carry no enable condition, so the chains stay timed here at a stream budget.
set_input_delay {*}$outside_core -max 300 [get_ports scan_in*]
set_input_delay {*}$outside_core -min 0 [get_ports scan_in*]
set_output_delay {*}$outside_core -max 300 $scan_outputs
set_output_delay {*}$outside_core -min 0 $scan_outputs

# Resets, held to the maximum delay below
set_input_delay {*}$outside_core 0 [get_ports core_rst_n]
set_input_delay {*}$outside_mgmt 0 [get_ports mgmt_rst_n]

# CROSSINGS AND ASYNCHRONOUS INPUTS
# Both resets enter through their own two-flop synchronizers, so one core period bounds the wire.
set_max_delay 855 -ignore_clock_latency -from $reset_inputs
# The synchronizers take the resets at any time, so no hold check applies.
set_false_path -hold -from $reset_inputs
# The bridge's request, held address and write data reach core_clk through synchronized handshakes.
set_max_delay 855 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# The handshake keeps the held words stable until the core samples them, so no hold check applies.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# The acknowledge, read data and interrupt level reach mgmt_clk through synchronized handshakes.
set_max_delay 855 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
# The handshake keeps the read data stable until the management side samples it, so no hold check applies.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
