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

The picture is the final layout, layout N: the receive and result paths in
the west band, the 36 SRAMs in three facing column pairs with the crossbar,
lanes and walker in the corridor between them, and the bridge's fence at the
south-west corner.

## Targets

Every figure below comes from layout N. The release run on a fresh clone of
commit `ead2083` with an empty build folder, on 2026-12-24
(runs/2026-12-24-release.rst), ran `make test`, then `make signoff` (the flow
to layout N, the own checks and the whole `signoff run` in both modes), then
`make views`. Its sign-off verdict was replaced by a second whole run on
2026-12-25, on the same clone fast-forwarded to commit `e39b4e6`, with the
same layout and patience 6 (runs/2026-12-25-signoff.rst); the figures of the
two runs are equal. The commits after `ead2083` add documents, run records,
a mutant bench comparison with its formal harness, the longer sign-off
time-out and the renewed runs/signoff.csv. None touches the RTL, the
constraints or the flow.

| target | limit | measured | check |
|---|---|---|---|
| whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF OPEN (2026-12-25, `e39b4e6`): 27 checks passed and 6 were N/A (`record` because `--record` wrote runs/signoff.csv in that run); `goals` is open on the two pending rates below | `signoff run` |
| setup at SS, 5% OCV, 26 ps uncertainty, 855 ps | 0 ps or more | +16.0 ps (func), +4.85 ns (shift); +118.4 ps at TT, +165.2 ps at FF | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +7.7 ps at FF, +16.4 ps at TT, +26.3 ps at SS (both modes) | sign-off `slack` |
| slew, capacitance, clock checks | within the limits | electrical 13 of 13, corners 11 of 11, parasitics 3 of 3, clocks 16 of 16, sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3 | sign-off `electrical`, `clocks` |
| clock insertion, every flop and SRAM clock pin | 380 ps | 366.7 ps at SS, 245.3 ps at FF | `make check-clock-final` |
| clock skew, SRAM pins included | 60 ps | 44.4 ps at SS, 33.2 ps at FF | `make check-clock-final` |
| utilization | 62% starting | 59.8% placed, 62.1% final | `make check-floorplan`, `make check-final` |
| SLVT share | at most 32% of cells | 10.9% of 170,908 final cells | `make check-final` |
| hold cells | as few as the design needs | 13,932 | final netlist |
| router markers | none | 0 | flow, sign-off `routing` |
| static IR drop at the full-rate workload | 3% a rail | VDD 2.14% (15.0 mV), VSS 1.93% (13.5 mV), 266 mW at TT | sign-off `ir`, `power` |
| DRC by the kit's deck | no error beyond a stock block's | pass, 3 of 3 | sign-off `drc` |
| LVS, antennas | clean | LVS pass, 7 of 7 (metal traced to the cells' pins; the kit has no LVS deck), antennas N/A (no kit rules) | sign-off `lvs` |
| crossings | every one listed and of its scheme | pass, 8 of 8 | sign-off `crossings` |
| gate-level bench, synthesized and final netlists | pass | pass, 24 of 24 | sign-off `gatesim` |
| equivalence, RTL to the synthesized and final netlists | proved | pass, 6 of 6; the own proof of the final netlist with no unknown RTL value taken as don't-care gave EQUIVALENT in the CI rehearsal of `bcbc2f8`, the same layout | sign-off `equiv`, `make equiv-final` |
| throughput, long contiguous fp64 SUM | at least 74.8 GB/s | 74.85 GB/s (estimate, doc/performance.rst) | bench run `set=workload` |
| gather latency, any bank | at most 5 cycles | 5 cycles | gather bench |
| bench coverage, lines and branches | 90% | pass, 3 of 3; lines 99.5%, branches 98.6% in the CI rehearsal of `bcbc2f8` on the same RTL and benches | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | pass: 28 of 30 (2 more proved equivalent), 19 of 20 in control (1 more proved equivalent) | sign-off `mutants` |
| rate of 9- and 12-element fp64 blocks at a colliding gap | 7.9 elements a cycle | 4.5, 6.0 (pending) | bench run `set=rates`, sign-off `goals` |
| rate of a vector of structs with derived fields | one block a cycle | 1.018 elements a cycle (one-element blocks) | bench run `set=rates` |
| outline, frozen with the RTL | 1.5:1 at 62%, die at most 92,447 um2 | core 244.512 x 367.200 um, die 248.832 x 371.520 um (92,446 um2) | doc/floorplan.rst |
| scan shift, all 16 chains of the routed netlist | pass | pass, 44,942 flops in 16 chains of 2,808 or 2,809, 2 lockup latches | `make scan-shift` |
| no control output unknown after reset | pass | pass | `make four-state` |
| hand-off views | built from the final layout | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC; models within 1.6 ps of flat timing but for `scan_in` setup | `make views`, `make views-compare` |
| planned size | about 82,000 cells | 136,294 synthesized cells at eight lanes | synthesis |

The design is flat, so flat timing across a hierarchy has nothing to judge.

## Release 1.0

Release 1.0 (doc/release.rst) hands the block to chip integration with its
views (doc/integration.rst) and performance notes (doc/performance.rst). The
block is **not signed off**. The release run ended SIGNOFF FAIL on a time-out
of the constraint audit and an old record. The second whole run on the same
layout, with the longer time-out and a renewed record, ended SIGNOFF OPEN:
every check passed but `goals`, on the two colliding-gap rate goals that
stand on the pending list. The open items below list every figure that
misses its target.

## Closed

- The whole sign-off run's constraint audit and record: with patience 6 the
  audits of both modes finished, `clocks`, `sdc`, `constrained` and
  `exceptions` passed, and runs/signoff.csv holds layout N's figures
  (runs/2026-12-25-signoff.rst).
- Setup and hold in both modes at SS and FF, electrical limits, placement,
  routing, the power grid and static IR drop, DRC, LVS, crossings,
  equivalence without unknown values, gate-level benches, coverage and
  mutants, all by the whole sign-off run on layout N.
- Hold repair at its cause: scan chains reordered by clock leaf after the
  tree and hold cells chosen for delay per area took the hold cells from
  57,507 (layout J) to 13,932 and final utilization from 65.4% to 62.1%
  (runs/2026-12-24-hold-repair.rst).
- The receive aligner's arrays are read through a decode, so equivalence
  runs without unknown RTL values as don't-care, and the walker's block
  address no longer comes off the displacement memories (doc/specification.rst,
  RTL freeze).
- Hand-off views of the final layout, their comparison with flat timing and a
  trial parent (runs/2026-12-24-views-layout-n.rst).
- After the release, the walker's stop-step survivor, bit 0 of the stack top
  index cleared at the stop step, was proved to change no walker port. The
  proof ties the mutant's other registers to the walker's and asserts them
  equal, so k-induction closes at two cycles, and a copy that clears the bit
  at a push fails it (`make prove-stack-top`, verification notes, Stack top
  proof). The proof is not part of CI.

## Open items

- SIGNOFF PASS is not reached. The whole run of 2026-12-25 on layout N ended
  SIGNOFF OPEN on the two pending rate goals alone. Its constraint audits took
  2 h 34 min and 3 h 0 min single-threaded, within patience 6, and the whole
  run 4 h 40 min, so a whole sign-off does not fit the CI. It was not made
  from an empty build folder (runs/2026-12-25-signoff.rst).

- Blocks of 9 or 12 fp64 elements at a colliding gap run at 4.5 and 6.0
  elements a cycle, because the expand stage holds the rest of a cycle after
  a bank collision (design review R2-3). Both stand as pending goals. Two read
  planners that read colliding words a cycle early have been built outside
  this release. The first met both goals but was slower than the frozen
  stage in 31 of 1,056 cases with blocks of 8 or more
  (runs/2026-12-24-read-planner.rst). The second met both goals and
  was slower in none of the 1,056 vector cases, but left 14 under 7.9 (fp64
  blocks of 9 to 13 at gaps of 25 and 26 words, 7.33 to 7.78, and fp32 blocks
  of 9 to 11 at a gap of 29, 7.29 to 7.53). Its design review found struct
  copies and reduces that it made slower than the frozen stage (for example
  a struct of fp64 arrays of 4 and 9 at 6.50 against 5.78, and 19 of 250
  random struct reduces, because the receive credit loop grew by two cycles),
  two more cycles from start to the first result beat, and logic that no
  committed test reaches. It also added 9,525 synthesized cells, and its
  trial layout reached 396.0 ps of clock insertion at SS, over the 380 ps
  limit. It is not in this release.
  A third attempt, on branch `rates3`, reads those words from the expand
  stage itself, with the issue before the pack, into four crossbar hold
  slots, and adds no register. Both goals read 8.000 in the rates run, and
  the start-to-first-beat cycles and the gather latency are unchanged. The
  same 14 sweep cases stay under 7.9, because one bank holds three rows
  within two issues. Its design review found no wrong data, but six struct
  operations that end one cycle later than on the frozen stage (an issue of
  two short fields waits a cycle for the next field's block), and three
  pieces of logic that no top-level run reached. The late structs stand as a
  written exception in the specification with their cases in the bench, two
  of the three pieces now have top-level runs that fail without them, and
  the third (fill writes beside early reads) is reached by the gather unit
  bench only. It adds 4,616 synthesized cells, its walker alone ends at
  -34.7 ps in synthesis, and it has had no layout of its own (run record
  Read planner, third attempt).
- Vectors of structs with a block length above one, or a negative stride,
  still pay a push and a two-cycle struct load each block (doc/walker.rst).
  A walker change that hands such a vector's instance to its child as groups
  gives one block a cycle for structs of leaf fields (1.018 elements a cycle
  from 0.585 in the rates run), was fixed after its design review, and
  passed the benches, coverage and mutants. Its one layout ended 0.04 ps
  short of setup in the flow's report at the issue stage's element counter,
  with 358.9 ps of clock insertion at SS, and has had no whole sign-off run,
  so it is not in this release (runs/2026-12-25-walker-groups.rst).
- Setup at placement still depends on placement luck: the issue stage's
  receive and result credit and element counters ended from -3 to -61 ps in
  whole-block placements of one RTL, and the repair stage on the routed
  layout closes the last 10 ps or so. The walker's 40 ps margin at placement
  is not met. A long path change on top of the walker groups, on branch
  `walker3`, re-pipelines the issue stage's element count and head, the
  block and low-half sums, the blocks-left count and the merged-count
  product, with no change to any cycle count. Its placement put the walker's
  worst end at +34.4 ps (from -50.7 ps), still short of 40 ps, and its
  routed layout closes setup at +10.47 ps without added clock delay, with
  the walker at +13.9 ps (runs/2026-12-25-walker-paths.rst). Merged with the
  third rate attempt (branch `next`), one placement ended the walker at
  +8.6 ps and the block at -14.2 ps in a lane. A second trial of that RTL
  (branch `next2`) with the clock gate copies and the placement repair aimed
  10 ps above zero left the walker at +1.2 ps at placement, and its routed
  layout closed setup at +10.76 ps and hold at +24.2 ps at SS, with the
  latest clock pin at 354.5 ps (skew 47.6 ps), 11,557 hold cells and 64.4%
  final utilization (runs/2026-12-25-next2-layout.rst). Neither is in this
  layout.
- 13,932 hold cells, against an aim of 10,000. The SRAM inputs (50 ps of hold
  in their timing view) and the input ports, whose capture flops take their
  clock up to 34 ps after the mean arrival that the port budgets count from,
  need about 40 ps each (runs/2026-12-24-hold-repair.rst).
- Clock insertion is 366.7 ps at SS against an aim of 360 ps (limit 380 ps),
  and it swings with placement (396.0 ps on another RTL's placement). The
  cause is the clock gates: 94% of the registers sit behind 208 single gates
  whose registers span up to 300 um, and the tree builder pads every branch
  to the widest gated one. Copying each wide gate for each 60 um group of its
  registers brought the routed trees to 343.0 and 348.4 ps, but equivalence
  gave no answer on the copied gates and layout N's placement then missed
  setup by 10.2 ps. On branch `clocktree` a gate whose enable cannot reach
  its farthest copy group now stays single, which brings layout N's
  placement to 327.7 ps at SS (skew 44.1 ps), +11.6 ps of setup and 11,072
  hold cells, and the final netlist is proved equal to the RTL through the
  synthesized netlist in two steps. Sign-off's own equivalence, slack and
  clock checks have not been run on it, so the step is not in this layout
  (runs/2026-12-25-clock-tree.rst).
- The layout tool's timer reads less slew than sign-off on the scan control
  nets, so the flow cannot see such faults: the scan control trees are kept
  compact by construction, also after the tree builder has moved the clock
  gates, and only sign-off's electrical check judges them.
- Eight lanes give 136,294 synthesized cells, 1.7 times the planned 82,000.
  Four lanes would still leave about 115,000 cells and halve the throughput
  below the locked 74.8 GB/s goal, so the lane count stays at eight. Most of
  the excess is storage: the 24-beat result buffer and the 12-beat receive
  buffer hold 21,800 flops.
- The drop at the power plan's default-activity bound (448 mW) has not been
  run. Scaled from the workload it would be about 25 mV on VDD, over the
  21 mV budget (doc/power.rst).
- CI passed in 80 minutes on a clean clone of `9843ec0` with an empty HOME,
  beside the end of the release run's sign-off on the same machine, against
  its 30-minute aim (92 minutes on `bcbc2f8`). Sign-off's routing and slack
  checks of the full layout took 50 minutes of it.
- The views were read by OpenROAD and OpenSTA in a trial parent only, not
  into the NIC, and shift mode has no timing model (doc/integration.rst, Not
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
| `make prove-mutants` | formal proofs that two surviving mutants change no port, and a bench comparison for a third |
| `make prove-stack-top` | formal proof that the walker's stop-step mutant changes no walker port, then its planted fault (`make prove-stack-top-fails`) |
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
