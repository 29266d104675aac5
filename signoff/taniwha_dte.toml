include = "signoff/taniwha_dte.limits.toml"
design = "design.json"
# The constraint audit of the routed layout ran past 180 minutes (patience 3) in the
# release run of layout N, single-threaded, so every time-out is six times the default.
patience = 6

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

# CROSSINGS
# Both resets are asserted asynchronously and released through two-flop synchronizers.
# In test mode the tester drives them in step with the shift clocks (constraints, shift mode).
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "each reset enters its domain through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req"]
to = ["u_bridge.u_req_sync.stage1"]
gated_by = ["bridge_core_rst"]
reason = "four-phase request level from the management side, cleared by the synchronized core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack"]
to = ["u_bridge.u_ack_sync.stage1"]
gated_by = ["bridge_mgmt_rst"]
reason = "four-phase acknowledge level from the core side, cleared by the synchronized management reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_level"]
to = ["u_bridge.u_irq_sync.stage1"]
gated_by = ["bridge_mgmt_rst"]
reason = "interrupt level, a single bit held until cleared, cleared by the synchronized management reset"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_we", "u_bridge.hold_wdata"]
to = ["u_bridge.acc_addr", "u_bridge.acc_we", "u_bridge.acc_wdata"]
reason = "held while the request is high, and captured only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_rdata"]
to = ["u_bridge.reg_rdata"]
reason = "held while the acknowledge is high, and loaded only once the synchronized acknowledge is seen"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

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

# So do blocks of two such structs at a gapped stride and at a negative stride: one-element
# blocks, so one block a cycle is one element a cycle
[[goal]]
figure = "bench_rate_op5_elements_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rate_op6_elements_per_cycle"
min = 1.0

# POWER
# Feed points on the M9 straps where they cross every second M8 strap of the same net, 43.2 um
# along each strap and 21.6 um across (power plan, feed points).
[power]
sources.VDD = [
    ["M9", 7.76, 7.76], ["M9", 7.76, 50.96], ["M9", 7.76, 94.16], ["M9", 7.76, 137.36], ["M9", 7.76, 180.56], ["M9", 7.76, 223.76], ["M9", 7.76, 266.96], ["M9", 7.76, 310.16], ["M9", 7.76, 353.36],
    ["M9", 29.36, 7.76], ["M9", 29.36, 50.96], ["M9", 29.36, 94.16], ["M9", 29.36, 137.36], ["M9", 29.36, 180.56], ["M9", 29.36, 223.76], ["M9", 29.36, 266.96], ["M9", 29.36, 310.16], ["M9", 29.36, 353.36],
    ["M9", 50.96, 7.76], ["M9", 50.96, 50.96], ["M9", 50.96, 94.16], ["M9", 50.96, 137.36], ["M9", 50.96, 180.56], ["M9", 50.96, 223.76], ["M9", 50.96, 266.96], ["M9", 50.96, 310.16], ["M9", 50.96, 353.36],
    ["M9", 72.56, 7.76], ["M9", 72.56, 50.96], ["M9", 72.56, 94.16], ["M9", 72.56, 137.36], ["M9", 72.56, 180.56], ["M9", 72.56, 223.76], ["M9", 72.56, 266.96], ["M9", 72.56, 310.16], ["M9", 72.56, 353.36],
    ["M9", 94.16, 7.76], ["M9", 94.16, 50.96], ["M9", 94.16, 94.16], ["M9", 94.16, 137.36], ["M9", 94.16, 180.56], ["M9", 94.16, 223.76], ["M9", 94.16, 266.96], ["M9", 94.16, 310.16], ["M9", 94.16, 353.36],
    ["M9", 115.76, 7.76], ["M9", 115.76, 50.96], ["M9", 115.76, 94.16], ["M9", 115.76, 137.36], ["M9", 115.76, 180.56], ["M9", 115.76, 223.76], ["M9", 115.76, 266.96], ["M9", 115.76, 310.16], ["M9", 115.76, 353.36],
    ["M9", 137.36, 7.76], ["M9", 137.36, 50.96], ["M9", 137.36, 94.16], ["M9", 137.36, 137.36], ["M9", 137.36, 180.56], ["M9", 137.36, 223.76], ["M9", 137.36, 266.96], ["M9", 137.36, 310.16], ["M9", 137.36, 353.36],
    ["M9", 158.96, 7.76], ["M9", 158.96, 50.96], ["M9", 158.96, 94.16], ["M9", 158.96, 137.36], ["M9", 158.96, 180.56], ["M9", 158.96, 223.76], ["M9", 158.96, 266.96], ["M9", 158.96, 310.16], ["M9", 158.96, 353.36],
    ["M9", 180.56, 7.76], ["M9", 180.56, 50.96], ["M9", 180.56, 94.16], ["M9", 180.56, 137.36], ["M9", 180.56, 180.56], ["M9", 180.56, 223.76], ["M9", 180.56, 266.96], ["M9", 180.56, 310.16], ["M9", 180.56, 353.36],
    ["M9", 202.16, 7.76], ["M9", 202.16, 50.96], ["M9", 202.16, 94.16], ["M9", 202.16, 137.36], ["M9", 202.16, 180.56], ["M9", 202.16, 223.76], ["M9", 202.16, 266.96], ["M9", 202.16, 310.16], ["M9", 202.16, 353.36],
    ["M9", 223.76, 7.76], ["M9", 223.76, 50.96], ["M9", 223.76, 94.16], ["M9", 223.76, 137.36], ["M9", 223.76, 180.56], ["M9", 223.76, 223.76], ["M9", 223.76, 266.96], ["M9", 223.76, 310.16], ["M9", 223.76, 353.36],
    ["M9", 245.36, 7.76], ["M9", 245.36, 50.96], ["M9", 245.36, 94.16], ["M9", 245.36, 137.36], ["M9", 245.36, 180.56], ["M9", 245.36, 223.76], ["M9", 245.36, 266.96], ["M9", 245.36, 310.16], ["M9", 245.36, 353.36],
]
sources.VSS = [
    ["M9", 5.16, 5.16], ["M9", 5.16, 48.36], ["M9", 5.16, 91.56], ["M9", 5.16, 134.76], ["M9", 5.16, 177.96], ["M9", 5.16, 221.16], ["M9", 5.16, 264.36], ["M9", 5.16, 307.56], ["M9", 5.16, 350.76],
    ["M9", 26.76, 5.16], ["M9", 26.76, 48.36], ["M9", 26.76, 91.56], ["M9", 26.76, 134.76], ["M9", 26.76, 177.96], ["M9", 26.76, 221.16], ["M9", 26.76, 264.36], ["M9", 26.76, 307.56], ["M9", 26.76, 350.76],
    ["M9", 48.36, 5.16], ["M9", 48.36, 48.36], ["M9", 48.36, 91.56], ["M9", 48.36, 134.76], ["M9", 48.36, 177.96], ["M9", 48.36, 221.16], ["M9", 48.36, 264.36], ["M9", 48.36, 307.56], ["M9", 48.36, 350.76],
    ["M9", 69.96, 5.16], ["M9", 69.96, 48.36], ["M9", 69.96, 91.56], ["M9", 69.96, 134.76], ["M9", 69.96, 177.96], ["M9", 69.96, 221.16], ["M9", 69.96, 264.36], ["M9", 69.96, 307.56], ["M9", 69.96, 350.76],
    ["M9", 91.56, 5.16], ["M9", 91.56, 48.36], ["M9", 91.56, 91.56], ["M9", 91.56, 134.76], ["M9", 91.56, 177.96], ["M9", 91.56, 221.16], ["M9", 91.56, 264.36], ["M9", 91.56, 307.56], ["M9", 91.56, 350.76],
    ["M9", 113.16, 5.16], ["M9", 113.16, 48.36], ["M9", 113.16, 91.56], ["M9", 113.16, 134.76], ["M9", 113.16, 177.96], ["M9", 113.16, 221.16], ["M9", 113.16, 264.36], ["M9", 113.16, 307.56], ["M9", 113.16, 350.76],
    ["M9", 134.76, 5.16], ["M9", 134.76, 48.36], ["M9", 134.76, 91.56], ["M9", 134.76, 134.76], ["M9", 134.76, 177.96], ["M9", 134.76, 221.16], ["M9", 134.76, 264.36], ["M9", 134.76, 307.56], ["M9", 134.76, 350.76],
    ["M9", 156.36, 5.16], ["M9", 156.36, 48.36], ["M9", 156.36, 91.56], ["M9", 156.36, 134.76], ["M9", 156.36, 177.96], ["M9", 156.36, 221.16], ["M9", 156.36, 264.36], ["M9", 156.36, 307.56], ["M9", 156.36, 350.76],
    ["M9", 177.96, 5.16], ["M9", 177.96, 48.36], ["M9", 177.96, 91.56], ["M9", 177.96, 134.76], ["M9", 177.96, 177.96], ["M9", 177.96, 221.16], ["M9", 177.96, 264.36], ["M9", 177.96, 307.56], ["M9", 177.96, 350.76],
    ["M9", 199.56, 5.16], ["M9", 199.56, 48.36], ["M9", 199.56, 91.56], ["M9", 199.56, 134.76], ["M9", 199.56, 177.96], ["M9", 199.56, 221.16], ["M9", 199.56, 264.36], ["M9", 199.56, 307.56], ["M9", 199.56, 350.76],
    ["M9", 221.16, 5.16], ["M9", 221.16, 48.36], ["M9", 221.16, 91.56], ["M9", 221.16, 134.76], ["M9", 221.16, 177.96], ["M9", 221.16, 221.16], ["M9", 221.16, 264.36], ["M9", 221.16, 307.56], ["M9", 221.16, 350.76],
    ["M9", 242.76, 5.16], ["M9", 242.76, 48.36], ["M9", 242.76, 91.56], ["M9", 242.76, 134.76], ["M9", 242.76, 177.96], ["M9", 242.76, 221.16], ["M9", 242.76, 264.36], ["M9", 242.76, 307.56], ["M9", 242.76, 350.76],
]
