# Taniwha-DTE

Taniwha-DTE is the datatype pack-and-reduce engine of an HPC NIC. Software
loads a datatype description (vector, indexed and struct descriptors nested up
to eight levels) and the host's data into a 64 KiB staging buffer, then starts
an operation. The engine walks the type, gathers its elements through a
32-bank crossbar, combines each one with the matching element of the receive
stream in eight 64-bit lanes (int32 and int64 sum, min, max, and, or, xor;
fp32 and fp64 sum, min, max, bit-exact to the host), and sends the packed
result on a 512-bit stream. It is one flat ASAP7 block, `taniwha_dte`, with a
855 ps core clock and 36 SRAM macros of 256x64.

![Routed layout](runs/routed.png)

The picture is the final layout of the sign-off run (runs/2026-12-24-signoff.rst):
the receive and result paths in the west band, the 36 SRAMs in three facing
column pairs with the crossbar, lanes and walker in the corridor between them,
and the bridge's fence at the south-west corner.

## Status

The block is **not signed off**: the whole sign-off run ends SIGNOFF OPEN,
with every check passing but the two pending throughput goals. The RTL, testbenches, constraints and the
flow from synthesis to GDS are in place, and the whole sign-off run has been
made on the routed layout in both modes. The RTL is frozen at commit
`ffc5b8d` (doc/specification.rst, RTL freeze), and the outline with it. The
layout figures below come from layout J of commit `e0ee3e3` and from the
whole sign-off run of 2026-12-24 on it (runs/2026-12-24-signoff.rst), unless a row names
another run.

| target | limit | measured | run |
|---|---|---|---|
| whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, `goals` open on the two pending rates below | sign-off run of 2026-12-24 |
| setup at SS, 5% OCV, 26 ps uncertainty, 855 ps | 0 ps or more | +17.3 ps (func), +4.87 ns (shift) | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +8.0 ps at FF, +18.3 ps at SS (both modes) | sign-off `slack` |
| clock insertion, every flop and SRAM clock pin | 380 ps | 379.1 ps at SS, 246.9 ps at FF | `make check-clock-final` |
| clock skew | 60 ps | 49.6 ps at SS, 35.9 ps at FF | `make check-clock-final` |
| static IR drop | 3% a rail | VDD 2.03% (14.2 mV), VSS 1.96% (13.7 mV), workload at TT | sign-off `ir`, `power` |
| DRC by the kit's deck | no error beyond a stock block's | pass, 3 of 3 | sign-off `drc` |
| LVS, routing, antennas | clean | LVS pass (metal traced to the cells' pins; the kit has no LVS deck), routing 5 of 5, antennas N/A (no kit rules) | sign-off `lvs`, `routing` |
| crossings | every one listed and of its scheme | pass, 8 of 8 | sign-off `crossings` |
| gate-level bench, synthesized and final netlists | pass | pass, 24 of 24 (12 runs, 3 random starts and all ones) | sign-off `gatesim` |
| final netlist against the RTL and the synthesized netlist | proved | pass (`rtl`, `equiv`) | sign-off, and `make equiv-final` in CI |
| throughput, long contiguous fp64 SUM | at least 74.8 GB/s | 74.85 GB/s | bench run `set=workload` |
| gather latency, any bank | at most 5 cycles | 5 cycles | gather bench |
| bench coverage, lines and branches | 90% | pass | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |
| rate of 9- and 12-element fp64 blocks at a colliding gap | 8 elements a cycle | 4.5, 6.0 (open) | bench run `set=rates` |
| rate of a vector of structs with derived fields | one block a cycle | 1.02 elements a cycle (one-element blocks) | bench run `set=rates` |
| SLVT share | at most 32% of cells | 8.1% of 217,075 final cells | `make check-final` |
| utilization | 62% starting | 60.0% placed, 65.4% final | `make check-floorplan`, `make check-final` |
| outline, frozen with the RTL | 1.5:1 at 62% | core 244.512 x 367.200 um, die 248.832 x 371.520 um (92,446 um2) | doc/floorplan.rst |
| router markers | none | 0 | flow and sign-off `routing` |
| scan shift, all 16 chains of the routed netlist | pass | pass, 45,030 flops | `make scan-shift` |
| no control output unknown after reset | pass | pass | `make four-state` |
| planned size | about 82,000 cells | 134,469 synthesized cells at eight lanes | runs/first_synthesis.rst |

The design is flat, so flat timing across a hierarchy has nothing to judge.

## Open items

- Setup closes by +17.3 ps at SS (sign-off). Single runs on the same
  netlist ended anywhere from -55 to +26 ps before the repair stage on the
  routed layout, which closes only the last 10 ps or so, so any change before
  placement can reopen it. The walker's
  block address and issue counters sit behind 35 gates or more; fewer gates
  there is an RTL change, which after the freeze needs a report as its
  reason, and these runs give one.
- Hold repair adds about 57,500 buffers, mostly on scan-input links, and the
  design fills 65.4% of the core. The routed-layout repair aims every end at
  4 ps of hold and adds about 5,500 of them.
- Clock insertion reaches 379.1 ps at SS against the 380 ps limit.
- The layout tool's timer read 188 ps of slew where sign-off read 333 ps on
  the same parasitics (a scan-enable leaf with far loads), so the flow cannot
  see such faults: the scan control trees are kept compact by construction,
  and only sign-off's electrical check judges them.
- Blocks of 9 or 12 fp64 elements at a colliding gap run at 4.5 and 6.0
  elements a cycle, because the expand stage holds the rest of a cycle after a
  bank collision (design review R2-3). Both stand as pending goals.
- Four mutants survive that change no port under legal inputs; each is
  listed with its reason in doc/verification.rst.
- Vectors of structs with a block length above one still pay a push and a
  two-cycle struct load each block (doc/walker.rst).
- Eight lanes give 134,469 synthesized cells, 1.6 times the planned 82,000.
  Four lanes would still leave about 115,000 cells and halve the throughput
  below the locked 74.8 GB/s goal, so the lane count stays at eight. Most of
  the excess is storage: the 24-beat result buffer and the 12-beat receive
  buffer hold 21,800 flops.
- CI takes about an hour, over its 30-minute aim, most of it in sign-off's
  routing and slack checks of the full layout.
- CI from a clean checkout last ran on layout C's flow; the changes since
  (routed-layout repair, scan control regrouping, port buffers) have been
  run in this checkout, not yet from a clean one.
- The hand-off views (`make views`) have been written from layout J and
  routed to in a trial parent, but not yet read into the NIC. The timing models agree with flat timing to
  2.1 ps at every corner but for the `scan_in` setup, and the drop at the
  full-rate power estimate has not been run (doc/integration.rst, Not
  checked).

Every open item that sign-off judges stands in signoff/pending.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the hand-written RTL, one module per file, top `taniwha_dte.v` |
| sim/ | simulation models of the SRAM macro (a write replaces the word) and the clock gate cell |
| tb/ | the top-level testbench, the gather latency bench and the unit benches |
| model/ | the reference model, its host comparison and the case generator |
| tests/cases/ | generated test cases (from model/gen_cases.py) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | floorplan, macro, pin, tap, power-grid, scan, placement, clock-tree and routing scripts |
| scripts/ | own checks (floorplan, clock, scan chains) and the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, unit notes |
| runs/ | the run table and run records |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is `make test`: the reference model against the host, the
unit benches, the gather latency bench and every run of the top-level bench.

Needed tools: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence tools that tools/README.rst lists,
Verilator, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7
platform, Python 3 and gcc.

| command | what it does |
|---|---|
| `make test` | model, unit and top-level benches |
| `make synth` | synthesis into build/synth |
| `make place` | floorplan, power grid, scan and placement into build/orfs |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed DEF |
| `make final`, `make gds` | clock tree, routing, the repair stage on the routed layout, final database and GDS |
| `make check-final`, `make check-clock-final` | the floorplan, scan and SLVT checks and the clock check on the final layout |
| `make scan-shift` | traces the 16 chains and shifts a stream through them in the routed netlist |
| `make four-state` | four-state simulation: no control output unknown after reset |
| `make equiv-final` | proves the final netlist equal to the RTL |
| `make views` | the hand-off views of the final layout into build/views (doc/integration.rst) |
| `make views-compare` | each corner's timing model beside flat timing of the routed netlist |
| `make views-parent` | a trial parent that routes ports on M4 to M7 to the abstract's pins |
| `make signoff` | all of the above from a clean checkout, then the whole `signoff run` |
| `signoff run signoff/taniwha_dte.toml --only lock,design,bench` | sign-off of the sources |

Each own check has a `-fails` target that plants a fault and requires the
check to fail on it. CI (`.ci/run`) runs the tests, the sign-off of the
sources with coverage and mutants, the flow to the final layout with its
floorplan checks, sign-off's routing and slack checks, and the equivalence of
the final netlist.

`build/` is meant to be a link to a cache folder; every result is rebuilt from
the committed files.
