include = "signoff/taniwha_dte.limits.toml"
design = "design.json"
patience = 3

# PORT DRIVERS, LOADS AND SCAN BUDGETS
[[timing.port]]
name = "rx_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "res_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fill_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[files]
synth = "build/synth/taniwha_dte.v"
def = "build/orfs/results/asap7/taniwha_dte/base/6_final.def"
gds = "build/orfs/results/asap7/taniwha_dte/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains in the layout"

# RATE GOALS
# Blocks of eight or more elements must give eight elements a cycle, at any stride
[[goal]]
figure = "bench_rate_op1_elements_per_cycle"
min = 7.9

[[goal]]
figure = "bench_rate_op3_elements_per_cycle"
min = 7.9

[[goal]]
figure = "bench_rate_op0_elements_per_cycle"
min = 7.9

[[goal]]
figure = "bench_rate_op2_elements_per_cycle"
min = 7.9

# A vector of structs with derived fields gives one block a cycle after its first instance
[[goal]]
figure = "bench_rate_op4_elements_per_cycle"
min = 1.0
