`verilator_config
lint_off -rule LATCH -file "*ICGx1_ASAP7_75t_L.v"
