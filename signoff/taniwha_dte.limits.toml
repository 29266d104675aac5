# Taniwha-DTE sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
cells = 164000    # ceiling, twice the 82,000-cell estimate

[limits]
ir_drop_pct = 3   # static drop per rail

[routing]
top_layer = "M7"  # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 3.0   # each SRAM at full rate

[timing]
max_delay_ns = 0.855   # crossings and asynchronous inputs, one core period

# FUNCTIONAL MODE CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.855
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# SCAN SHIFT CLOCKS, AND ANY OTHER
[[timing.clock]]
name = "*"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# FUNCTIONAL MODE PORTS
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# THROUGHPUT
# One element per lane per cycle at eight lanes is one 64-byte beat a cycle,
# 74.85 GB/s at 855 ps, measured by the workload run over a long contiguous fp64 transfer.
[[goal]]
figure = "bench_throughput_gbps"
min = 74.8

# OUTLINE
# Fixed at RTL freeze from 62% starting utilization, 1.5:1: die 248.832 x 371.520 um.
[[goal]]
figure = "die_area_um2"
max = 92447
