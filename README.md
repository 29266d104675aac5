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

The picture is the final layout of this commit, layout N: the receive and
result paths in the west band, the 36 SRAMs in three facing column pairs with the crossbar, lanes and walker
in the corridor between them, and the bridge's fence at the south-west corner.

## Status

The block is **not signed off**. The last whole sign-off run, on layout J of
commit `e0ee3e3`, ended SIGNOFF OPEN with every check passing but the two
pending throughput goals (runs/2026-12-24-signoff.rst). Since then the RTL
has changed twice after its freeze at `ffc5b8d`, each change with its reason
in doc/specification.rst (RTL freeze): the receive aligner reads its arrays
through a decode of its pointers, so that equivalence no longer takes unknown
RTL values as don't-care, and the walker adds displacements from its prefetch
queue only, which took the block address off the displacement memories. The
flow now reorders the scan chains by clock leaf after the tree and pads hold
with the kit's hold buffers (runs/2026-12-24-hold-repair.rst), and the clock
tree uses BUFx8 to BUFx16f only.

The layout of this commit is layout N, built from commit `bcbc2f8`; the
commits after it change documents only. The whole sign-off run has not been
made on it. Its figures below come from the flow and the own checks at six
threads, from `signoff run --only slack,electrical,clocks` on it (the clocks check stopped unfinished), and from the
CI run on a clean clone of `bcbc2f8`; a row that names layout J comes from
the whole run on J.

| target | limit | measured | run |
|---|---|---|---|
| whole sign-off, both modes, every corner | SIGNOFF PASS | not run on layout N; SIGNOFF OPEN on layout J (27 checks pass, `goals` open on the two rates below) | whole run on layout J |
| setup at SS, 5% OCV, 26 ps uncertainty, 855 ps | 0 ps or more | +16.0 ps (func), +4.85 ns (shift); +165.2 ps at FF | sign-off `slack`, layout N |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +7.7 ps at FF, +26.3 ps at SS (both modes) | sign-off `slack`, layout N |
| slew, capacitance, clock checks | within the limits | electrical 13 of 13; the clocks check gave no verdict (its constraint audit had not ended after 2.5 hours and was stopped); clocks 16 of 16 on layout J | sign-off `electrical`, `clocks`, layout N |
| clock insertion, every flop and SRAM clock pin | 380 ps | 366.7 ps at SS, 245.3 ps at FF | `make check-clock-final`, layout N |
| clock skew, SRAM pins included | 60 ps | 44.4 ps at SS, 33.2 ps at FF | `make check-clock-final`, layout N |
| hold cells | as few as the design needs | 13,932 (57,507 on layout J) | final netlist, layout N |
| utilization | 62% starting | 59.8% placed, 62.1% final | `make check-floorplan`, `make check-final`, layout N |
| SLVT share | at most 32% of cells | 10.9% of 170,908 final cells | `make check-final`, layout N |
| router markers | none | 0 | flow, and sign-off `routing` 5 of 5 in CI, layout N |
| static IR drop | 3% a rail | VDD 2.03% (14.2 mV), VSS 1.96% (13.7 mV), workload at TT | sign-off `ir`, `power`, layout J |
| DRC by the kit's deck | no error beyond a stock block's | pass, 3 of 3 | sign-off `drc`, layout J |
| LVS, antennas | clean | LVS pass (metal traced to the cells' pins; the kit has no LVS deck), antennas N/A (no kit rules) | sign-off `lvs`, layout J |
| crossings | every one listed and of its scheme | pass, 8 of 8 | sign-off `crossings`, layout J |
| gate-level bench, synthesized and final netlists | pass | pass, 24 of 24 | sign-off `gatesim`, layout J |
| final netlist against the RTL, no unknown RTL value taken as don't-care | proved | EQUIVALENT, with no unknown RTL value taken as don't-care | `make equiv-final` in CI, layout N |
| throughput, long contiguous fp64 SUM | at least 74.8 GB/s | 74.85 GB/s | bench run `set=workload`, this commit |
| gather latency, any bank | at most 5 cycles | 5 cycles | gather bench, this commit |
| bench coverage, lines and branches | 90% | lines 99.5%, branches 98.6% | sign-off `coverage` in CI, this commit |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (2 more proved equivalent), 19 of 20 in control (1 more proved equivalent) | sign-off `mutants` in CI, this commit |
| rate of 9- and 12-element fp64 blocks at a colliding gap | 8 elements a cycle | 4.5, 6.0 (open) | bench run `set=rates`, this commit |
| rate of a vector of structs with derived fields | one block a cycle | 1.018 elements a cycle (one-element blocks) | bench run `set=rates`, this commit |
| outline, frozen with the RTL | 1.5:1 at 62%, die at most 92,447 um2 | core 244.512 x 367.200 um, die 248.832 x 371.520 um (92,446 um2) | doc/floorplan.rst |
| scan shift, all 16 chains of the routed netlist | pass | pass, 44,942 flops in 16 chains of 2,808 or 2,809, 2 lockup latches | `make scan-shift`, layout N |
| no control output unknown after reset | pass | pass | `make four-state`, this commit |
| planned size | about 82,000 cells | 134,469 synthesized cells at eight lanes (frozen RTL) | runs/first_synthesis.rst |

The design is flat, so flat timing across a hierarchy has nothing to judge.

## Open items

- The whole sign-off run has not been made on layout N. The figures of layout J stand for IR drop,
  DRC, LVS, crossings and gate-level simulation until they are.
- Blocks of 9 or 12 fp64 elements at a colliding gap run at 4.5 and 6.0
  elements a cycle, because the expand stage holds the rest of a cycle after a
  bank collision (design review R2-3). Both stand as pending goals. A read
  planner that reads colliding words a cycle early met both goals but was
  slower than the frozen stage in 31 of 1,056 cases with blocks of 8 or more,
  so it did not land (runs/2026-12-24-read-planner.rst).
- Vectors of structs with a block length above one still pay a push and a
  two-cycle struct load each block (doc/walker.rst). A walker change that
  hands such a vector's instance to its child as groups of instances gave
  1.018 elements a cycle for 100 blocks of two structs at a stride of 48 and
  -48 bytes, from 0.585, for about 3,200 more walker cells, but it has not
  had its design review or a layout, and is not in this commit.
- Setup at placement still depends on placement luck. On the walker alone the
  walk step now meets a 40 ps margin except for the merged-count product, but
  the issue stage's receive and result credit and element counters ended
  anywhere from -3 to -61 ps in whole-block placements of one RTL. The
  repair stage on the routed layout closes the last 10 ps or so.
- 13,932 hold cells, against an aim of 10,000. The SRAM inputs (50 ps of hold
  in their timing view) and the input ports, whose capture flops take their
  clock up to 34 ps after the mean arrival that the port budgets count from,
  need about 40 ps each (runs/2026-12-24-hold-repair.rst).
- Clock insertion is 366.7 ps at SS against an aim of 360 ps (limit 380 ps).
  Placement moves it by tens of picoseconds: the same flow gave 412.1 ps on
  layout N's placement with BUFx4 and BUFx6f offered to the tree builder.
- The layout tool's timer reads less slew than sign-off on the scan control
  nets, so the flow cannot see such faults: the scan control trees are kept
  compact by construction, now also after the tree builder has moved the clock
  gates, and only sign-off's electrical check judges them.
- Eight lanes give 134,469 synthesized cells, 1.6 times the planned 82,000.
  Four lanes would still leave about 115,000 cells and halve the throughput
  below the locked 74.8 GB/s goal, so the lane count stays at eight. Most of
  the excess is storage: the 24-beat result buffer and the 12-beat receive
  buffer hold 21,800 flops.
- CI took 92 minutes on a clean clone of `bcbc2f8` with an empty HOME,
  beside another sign-off run on the same machine, against its 30-minute
  aim. The tests and the sign-off of the sources (finished in the first hour)
  and the equivalence run beside the flow; sign-off's routing check of the
  full layout alone took 59 minutes of it.
- The hand-off views (`make views`) were built from layout J, not layout N,
  and routed to in a trial parent, but not yet read into the NIC. The timing
  models agree with flat timing to 2.1 ps at every corner but for the
  `scan_in` setup, and the drop at the full-rate power estimate has not been
  run (doc/integration.rst, Not checked).
- One walker survivor has no proof: bit 0 of the stack top index cleared at
  the stop step. It has a written argument and a bench comparison, in which
  the walker unit bench gives the same walker ports in all 55,911 cycles on
  the RTL and on the mutant while their indexes differ in 382 stop-state
  cycles (`make prove-mutants`). Its formal harness (`make prove-stack-top`)
  reaches the stop step and the next start, but k-induction gave no verdict
  in 25 minutes. The fill-drop pulse and the result-buffer entry gate have
  formal proofs (doc/verification.rst).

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
| `make prove-mutants` | formal proofs that two surviving mutants change no port, and a bench comparison for a third |
| `make prove-stack-top` | the formal harness for the walker's stop-step mutant, which has given no verdict yet |
| `make views` | the hand-off views of the final layout into build/views (doc/integration.rst) |
| `make views-compare` | each corner's timing model beside flat timing of the routed netlist |
| `make views-parent` | a trial parent that routes ports on M4 to M7 to the abstract's pins |
| `make signoff` | all of the above from a clean checkout, then the whole `signoff run` |
| `signoff run signoff/taniwha_dte.toml --only lock,design,bench` | sign-off of the sources |

Each own check has a `-fails` target that plants a fault and requires the
check to fail on it. CI (`.ci/run`) runs the tests, the mutant proofs and the sign-off
of the sources with coverage and mutants beside the flow to the final layout with its
floorplan checks, sign-off's routing and slack checks, and the equivalence of
the final netlist.

`build/` is meant to be a link to a cache folder; every result is rebuilt from
the committed files.
