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

![Placed layout](runs/placed.png)

The picture is the placed design of the placement run (runs/2026-12-23-placement.rst):
the receive and result paths in the west band, the 36 SRAMs in three facing
column pairs with the crossbar, lanes and walker in the corridor between them,
and the bridge's fence at the south-west corner.

## Status

The block is **not signed off**. Its RTL, testbenches, constraints and the
flow through clock tree, detailed routing and GDS are in place, and the
detailed route ends with no router marker. The whole sign-off run on the
routed layout has not been made yet. Figures below come from commit `f2c7740` unless
a run record says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV, 26 ps setup uncertainty | 855 ps | placed worst setup slack -31 ps (ideal clocks); routed, sign-off timing of func mode +5.7 ps setup at SS, +0.7 ps hold at FF | runs/2026-12-23-placement.rst, runs/2026-12-23-route.rst |
| shift mode timing | met | fails: reset bypass into `rx_tready` and 67 result-buffer registers, `scan_mode` slew at 57 clock gates | runs/2026-12-23-route.rst |
| sign-off of sources (lock, design, bench) | pass | pass | `signoff run --only lock,design,bench` |
| throughput, long contiguous fp64 SUM | at least 74.8 GB/s | 74.85 GB/s | bench run `set=workload` |
| gather latency, any bank | at most 5 cycles | 5 cycles | gather bench |
| bench coverage, lines and branches | 90% | pass | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff run --only mutants` |
| rate of 9- and 12-element fp64 blocks at a clean gap | 8 elements a cycle | 8.0, 8.0 | bench run `set=rates` |
| rate of 9- and 12-element fp64 blocks at a colliding gap | 8 elements a cycle | 4.5, 6.0 (open) | bench run `set=rates` |
| rate of a vector of structs with derived fields | one block a cycle | 1.02 elements a cycle (one-element blocks) | bench run `set=rates` |
| placed netlist equal to the RTL | proved | proved, functional mode | runs/2026-12-23-equivalence.rst |
| SLVT share | at most 32% | 6.8% of placed cells | placement run |
| utilization | 62% starting | 59.8% placed | placement run |
| planned size | about 82,000 cells | 134,469 synthesized cells at eight lanes | runs/first_synthesis.rst |
| clock insertion, skew at SS | 380 ps, 60 ps | 339 ps, 54.1 ps (routed, own clock check) | runs/2026-12-23-route.rst |
| static IR drop | 3% a rail | not run yet | |
| router markers | none | 0 | runs/2026-12-23-route.rst |
| DRC, LVS, antennas by sign-off | clean | not run yet | |

The design is flat, so flat timing across a hierarchy has nothing to judge.

## Open items

- The whole sign-off run in both modes on the routed layout, with the power
  plan's drop analysis (doc/power.rst) and the deck checks.
- Shift-mode timing: the reset bypass path and the `scan_mode` net need their
  own buffering (see the route run record).
- Hold repair adds about 58,600 buffers, mostly on scan-input links, and the
  design fills 65% of the core.
- Blocks of 9 or 12 fp64 elements at a colliding gap run at 4.5 and 6.0
  elements a cycle, because the expand stage holds the rest of a cycle after a
  bank collision (design review R2-3). Both stand as pending goals.
- Two mutants survive: a reset of the fill-drop pulse that no reset of legal
  length can show, and a walker state that looks unobservable.
- Vectors of structs with a block length above one still pay a push and a
  two-cycle struct load each block (doc/walker.rst).
- Eight lanes give 134,469 synthesized cells, 1.6 times the planned 82,000.
  Four lanes would still leave about 115,000 cells and halve the throughput
  below the locked 74.8 GB/s goal, so the lane count stays at eight. Most of
  the excess is storage: the 24-beat result buffer and the 12-beat receive
  buffer hold 21,800 flops.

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
| flow/ | floorplan, macro, pin, tap, power-grid, scan and placement scripts |
| scripts/ | own checks and the layout picture |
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
| `signoff run signoff/taniwha_dte.toml --only lock,design,bench` | sign-off of the sources |

`build/` is meant to be a link to a cache folder; every result is rebuilt from
the committed files.
