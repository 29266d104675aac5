# UNITS
set_units -time ps -capacitance fF

# CLOCK
# A margin run raises the setup uncertainty by the margin, so that a slack of 0 there is the margin here.
set setup_margin 0
create_clock -name core_clk -period 855 [get_ports clk]
set_clock_uncertainty -setup [expr {26 + $setup_margin}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
set_case_analysis 0 [get_ports test_enable]

# PORTS
# The walker is timed alone, so every port gets a flat budget of 100 ps outside it.
set walker_inputs [delete_from_list [all_inputs] [get_ports {clk test_enable}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $walker_inputs
set_load 4 [all_outputs]
set_input_delay -clock core_clk -max 100 $walker_inputs
set_input_delay -clock core_clk -min 0 $walker_inputs
set_output_delay -clock core_clk -max 100 [all_outputs]
set_output_delay -clock core_clk -min 0 [all_outputs]
