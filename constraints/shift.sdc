# UNITS
set_units -time ps -capacitance fF

set period_shift 10000

# CLOCKS
create_clock -name core_clk -period $period_shift [get_ports core_clk]
create_clock -name mgmt_clk -period $period_shift [get_ports mgmt_clk]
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
# Test mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes SI, so only the chains are timed here.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set data_inputs [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tvalid res_tready fill_tdata* fill_tkeep* fill_tlast fill_tvalid}]
set data_outputs [get_ports {rx_tready res_tdata* res_tkeep* res_tlast res_tvalid fill_tready}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_rdata* reg_ack reg_irq}]
set reset_inputs [get_ports {core_rst_n mgmt_rst_n}]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk mgmt_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $register_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs

set_load 4 $data_outputs
set_load 6 $register_outputs
set_load 6 $scan_outputs

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside_core [at_mean_arrival core_clk]
set outside_mgmt [at_mean_arrival mgmt_clk]

# Scan chains
set_input_delay {*}$outside_core -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside_core -min 0 [get_ports scan_in*]
set_output_delay {*}$outside_core -max 2000 $scan_outputs
set_output_delay {*}$outside_core -min 0 $scan_outputs

# Functional ports, held by the tester
set_input_delay {*}$outside_core -max 2000 $data_inputs
set_input_delay {*}$outside_core -min 0 $data_inputs
set_output_delay {*}$outside_core -max 2000 $data_outputs
set_output_delay {*}$outside_core -min 0 $data_outputs
set_input_delay {*}$outside_mgmt -max 2000 $register_inputs
set_input_delay {*}$outside_mgmt -min 0 $register_inputs
set_output_delay {*}$outside_mgmt -max 2000 $register_outputs
set_output_delay {*}$outside_mgmt -min 0 $register_outputs

# Resets
# In test mode the synchronizers are bypassed and the tester drives both resets in step with
# the shift clocks, so they carry the budget of any other input.
set_input_delay {*}$outside_core -max 2000 [get_ports core_rst_n]
set_input_delay {*}$outside_core -min 0 [get_ports core_rst_n]
set_input_delay {*}$outside_mgmt -max 2000 [get_ports mgmt_rst_n]
set_input_delay {*}$outside_mgmt -min 0 [get_ports mgmt_rst_n]
