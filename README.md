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

The picture is the final layout, layout R: the receive and result paths in
the west band, the 36 SRAMs in three facing column pairs with the crossbar,
lanes and walker in the corridor between them, and the bridge's fence at the
south-west corner.

## Targets

Layout R is signed off. `make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`
on a fresh clone of commit `c169ea5` with an empty build folder built it from
synthesis, every own check passed, and the whole sign-off run ended SIGNOFF
PASS on 2026-12-26 (runs/2026-12-26-signoff-layout-r.rst). Every figure below
comes from that run unless the row names another.

Layout R is layout P1's RTL and flow with the two mends of the fill start and
of the bridge's acknowledge across a core reset (doc/specification.rst, RTL
freeze), the M5 straps every 2.7 um in place of 5.4 um, and the setup repair
at placement held to the 62% utilization that the outline was sized for. The
routed-layout ECO stage that gives the scan control branch buffers their SLVT
twin is part of the flow and ran on layout R too. The commits after `c169ea5`
change documents, run records and the pending list only, so `make` builds the
same layout from this commit.

Four aims of the closure work are missed and stand in signoff/pending as the
project's own rows (key `aim:`), which sign-off reads but does not judge: the
walker's 40 ps at placement, fewer than 10,000 hold cells, final utilization
at most 63%, and a CI of 30 minutes. Against those aims the block is not
signed off (Open items).

| target | limit | measured | check |
|---|---|---|---|
| whole sign-off, both modes, every corner | SIGNOFF PASS | SIGNOFF PASS on layout R: 27 checks passed, 7 not applicable (lock, frozen, antenna, rebuilt, levels, faults, record), 3 h 10 min; lock N/A because the clone had no lock beside it, and `signoff run --only lock` on the same commit beside the lock passed | `make signoff` |
| setup at SS, 5% OCV, 26 ps uncertainty, 855 ps | 0 ps or more | +15.6 ps (func), +4.87 ns (shift); +111.3 ps at TT, +152.3 ps at FF | sign-off `slack` |
| hold at FF and SS, 8 ps uncertainty | 0 ps or more | +4.3 ps at FF, +8.7 ps at TT, +17.1 ps at SS (both modes) | sign-off `slack` |
| slew, capacitance, clock checks | within the limits | pass: electrical 13 of 13 (worst slew 312.7 ps at SS against 320 ps), corners 11 of 11, clocks 16 of 16, constrained 19 of 19, sdc 23 of 23, exceptions 3 of 3 | sign-off `electrical`, `clocks` |
| clock insertion, every flop and SRAM clock pin | 380 ps | 358.9 ps at SS, 248.5 ps at FF | `make check-clock-final` |
| clock skew, SRAM pins included | 60 ps | 34.1 ps at SS, 25.6 ps at FF | `make check-clock-final` |
| utilization | 62% starting | 61.9% placed, 64.7% final | `make check-floorplan`, `make check-final` |
| SLVT share | at most 32% of cells | 10.2% of 184,747 final cells | `make check-final` |
| hold cells | as few as the design needs | 12,719 | final netlist |
| router markers | none | 0, routing 5 of 5 | flow, sign-off `routing` |
| static IR drop at the full-rate workload | 3% a rail | VDD 1.57% (11.0 mV), VSS 1.51% (10.5 mV) at 275 mW at TT, power 4 of 4, ir 2 of 2 | sign-off `ir`, `power` |
| static IR drop at the power plan's default-activity bound | 21 mV a rail | VDD 17.0 mV, VSS 17.0 mV at 450.7 mW at TT | `make ir-bound` |
| DRC by the kit's deck | no error beyond a stock block's | pass, 3 of 3 (190 of the die's 950 windows, as the check draws them) | sign-off `drc` |
| LVS, antennas | clean | LVS pass, 7 of 7 (metal traced to the cells' pins; the kit has no LVS deck), antennas N/A (no kit rules) | sign-off `lvs` |
| crossings | every one listed and of its scheme | pass, 8 of 8 | sign-off `crossings` |
| gate-level bench, synthesized and final netlists | pass | pass, 24 of 24 | sign-off `gatesim` |
| equivalence, RTL to the synthesized and final netlists | proved | pass, equiv 6 of 6 and rtl 6 of 6; the own proof of the final netlist, through the synthesized netlist and with no unknown RTL value taken as don't-care, gave EQUIVALENT on layout R | sign-off `equiv`, `make equiv-final` |
| throughput, long contiguous fp64 SUM | at least 74.8 GB/s | 74.85 GB/s (estimate, doc/performance.rst) | bench run `set=workload` |
| gather latency, any bank | at most 5 cycles | 5 cycles | gather bench |
| bench coverage, lines and branches | 90% | 99.7% of lines, 99.1% of branches, 3 of 3 | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | pass: 27 of 30 (2 more equivalent, 2 set aside by rule), 19 of 20 in control (1 more equivalent) | sign-off `mutants` |
| rate of 9- and 12-element fp64 blocks at a colliding gap | 7.9 elements a cycle | 8.000 and 8.000, goals 9 of 9 | bench run `set=rates`, sign-off `goals` |
| rate of a vector of structs with derived fields | one block a cycle | 1.018 elements a cycle for single structs, blocks of 2 at a gapped stride and blocks of 2 at a negative stride | bench run `set=rates`, sign-off `goals` |
| first result beat after a START during a fill stream | as with no fill traffic | 31 cycles from the START access with no stream, at one beat a cycle and at one every other cycle (bound 40) | bench sets `fill`, `fill_start` |
| access met by a core reset after its acknowledge | performed once, read data from before the reset | pass, 2,652 trials of a read, a write and a START | control unit bench |
| outline, frozen with the RTL | 1.5:1 at 62%, die at most 92,447 um2 | core 244.512 x 367.200 um, die 248.832 x 371.520 um (92,446 um2) | doc/floorplan.rst |
| scan shift, all 16 chains of the routed netlist | pass | pass, 47,301 flops in 16 chains of 2,956 or 2,957, 2 lockup latches | `make scan-shift` |
| no control output unknown after reset | pass | pass | `make four-state` |
| hand-off views | built from the final layout | built from layout R (runs/2026-12-26-views-layout-r.rst), every view checked, every planted fault caught and the parent trial routed (15 of 15 nets); the models read within 1.0 ps of flat timing but `scan_in` setup (42.7 to 46.9 ps short) and `scan_` hold at SS (1.5 ps short); not read into the NIC, and shift mode has no timing model | `make views`, `make views-compare` |
| planned size | about 82,000 cells | 146,653 synthesized cells at eight lanes | synthesis |

The design is flat, so flat timing across a hierarchy has nothing to judge.

## Release 1.0

Release 1.0 (doc/release.rst) handed layout N to chip integration with its
views and performance notes (doc/performance.rst). It is not signed off. Its
last whole sign-off run ended SIGNOFF OPEN on the two colliding-gap rate goals
(runs/2026-12-25-signoff.rst). Layouts P1 and then R meet those goals and
supersede layout N. Layout R's views are built
(runs/2026-12-26-views-layout-r.rst) and the integration notes describe them,
but no release names it yet.

## Closed

- SIGNOFF PASS on layout R from a clean clone of `c169ea5` with an empty
  build folder, every own check passing (runs/2026-12-26-signoff-layout-r.rst).
  The whole run takes 3 h 10 min on a quiet machine, most of it in the
  single-threaded constraint audits, so it does not fit the CI.
- A START during a fill stream does not wait for the stream to pause. The
  fill unit counts the beats and words it holds at the start pulse, and the
  walker runs once those are written, while later beats are written beside
  the gather. The first result beat comes 31 cycles after the START access
  with the host filling one beat a cycle or one every other cycle, as with no
  fill traffic, and 32 at four lanes (`fill_start` set, `make
  top-fill-start-lanes4`; its planted fault, `make top-fill-start-fails`).
- A core reset does not replay a register access whose acknowledge has
  been raised. The bridge's request synchronizer and `ack` have no core
  reset, so a raised acknowledge stays until the management side has taken
  it, the read returns the data from before the reset, `hold_rdata` stays
  stable until it is sampled, and no write or START is performed twice. An
  access not yet acknowledged is performed again after the reset. The
  control unit bench steps resets of 8 to 24 core cycles across the
  acknowledge (2,652 trials) and checks each of these outcomes.
- The drop at the power plan's default-activity bound is within the 21 mV
  limit: 17.0 mV on each net on layout R, from 24.5 and 26.8 mV on layout P1.
  The rails had carried 9.4 mV between via stacks 5.4 um apart
  (runs/2026-12-26-ir-bound-cause.rst), and the M5 straps now come every
  2.7 um (runs/2026-12-26-layout-q.rst for the trial).
- The two rate goals of design review R2-3. The expand stage reads the words
  of a colliding bank a cycle early, from the issue before the pack, into
  four crossbar hold slots, so fp64 blocks of 9 and 12 at a gap of 31 words
  run at 8.000 elements a cycle. No sweep case and no operation of the rates
  run is slower than on the frozen stage, and the cycles from the start
  write to the first result beat are unchanged (run record Read planner,
  third attempt).
- Vectors of structs with a block length above one, or a negative stride,
  give one block a cycle (1.018 elements a cycle in the rates run, from
  0.585): such a vector's instance goes to its child as groups
  (runs/2026-12-25-walker-groups.rst).
- Clock insertion within the 360 ps aim: each wide clock gate is copied for
  each 60 um group of its registers, where its enable reaches the copy. The
  latest clock pin is 354.5 ps at SS with 47.6 ps of skew
  (runs/2026-12-25-clock-tree.rst, runs/2026-12-25-layout-p.rst).
- The walker's long paths are re-pipelined with no cycle change, and the
  routed layout closes setup without added clock delay
  (runs/2026-12-25-walker-paths.rst).
- Scan control slew: the flow's timer reads too little slew on the scan
  control trees while their ports are held constant, and layout P's whole
  run found two leaf inputs 0.9 and 0.2 ps over the limit. The routed-layout
  ECO gives the branch buffers their SLVT twin and reports the leaves' slew
  with the constants lifted (at most 267.3 ps on layout R).
- Hold repair at its cause: scan chains reordered by clock leaf after the
  tree and hold cells chosen for delay per area took the hold cells from
  57,507 (layout J) to 13,932 on layout N and 11,557 on layout P
  (runs/2026-12-24-hold-repair.rst).
- The receive aligner's arrays are read through a decode, so equivalence
  runs without unknown RTL values as don't-care (doc/specification.rst, RTL
  freeze).
- The walker's stop-step survivor, bit 0 of the stack top index cleared at
  the stop step, is proved to change no walker port. The proof ties the
  mutant's other registers to the walker's and asserts them equal, so
  k-induction closes at two cycles, and a copy that clears the bit at a push
  fails it (`make prove-stack-top`, verification notes, Stack top proof).
  The proof is not part of CI.
- `c1_valid` left out of the issue stage's count of blocks in flight is
  caught by the top-level bench. The rates set runs one int64 `SUM` of
  one-element blocks with its receive packet ready and then 100 cycles late.
  The hold queues exactly one result beat of blocks, so both must take the
  same cycles from the first to the last result beat (testbench notes, Block
  queue after a hold). The copy with the mutant takes 57 cycles against 56 (`make
  top-queue-fails`), and sign-off's mutant check on `06d4deb` caught 27 of 30
  and 19 of 20 in control, with four survivors that cannot change a port
  (verification notes, Mutants).
- The flow repeats exactly at its eight threads: four builds of layout P,
  three of them from empty build folders, gave the same final DEF.

## Open items

- The walker's 40 ps margin at placement is not met. Its worst end at
  placement is +31.4 ps on layout R (`make walker-ends`), and the routed
  layout closes setup at +15.6 ps without added clock delay. Three placements
  of the earlier RTL missed it (the long paths alone at +34.4 ps, then with
  the early reads at +8.6 ps and, with the repair aimed 10 ps above zero, at
  +1.2 ps), and layout Q's placement gave +22.8 ps, so it stays open
  (runs/2026-12-25-next2-layout.rst).
- 12,719 hold cells on layout R (11,557 on layout P1), against an aim of
  10,000, and 64.7% final utilization (64.4%) against an aim of 63%. The
  SRAM inputs (50 ps of hold in their timing view) and the input ports, whose capture flops take their clock up to 34 ps after
  the mean arrival that the port budgets count from, need about 40 ps each
  (runs/2026-12-24-hold-repair.rst). The early reads and the clock gate
  copies added 11,500 cells against layout N. Three attempts at the cause
  (chains reordered by clock leaf, hold buffers by delay per area, the two
  largest hold buffers alone) gave 21,331, 15,254 and 11,207 hold cells, so
  the aim stays open. Only a different clock arrival at the SRAM and port
  capture pins would remove the rest, and the skew limit leaves little room.
- Eight lanes give 146,653 synthesized cells, 1.8 times the planned 82,000.
  Four lanes would still leave about 115,000 cells and halve the throughput
  below the locked 74.8 GB/s goal, so the lane count stays at eight. Most of
  the excess is storage: the 24-beat result buffer and the 12-beat receive
  buffer hold 21,800 flops.
- CI takes about 50 minutes against the 30-minute aim: the CI run of commit
  `90cc4d8`, whose flow builds layout R, passed in 2,991 s. Its log is not
  kept, so its steps are not timed. Two rehearsals of
  `.ci/run` on clean clones with an empty HOME, on this machine beside a
  three-job gate-level simulation, took 4,983 s with the steps in their old
  order (commit `354c360`, whose CI run passed in 4,862 s) and 3,468 s with
  the early sign-off beside the routing flow and the routing and slack checks
  as two runs side by side (commit `ea8c097`), with the same final DEF. The
  rehearsal's steps: placement and its floorplan checks 201 s, the flow to the
  final layout 580 s, then sign-off's slack check 2,098 s and its routing
  check 2,684 s. The routing check runs 14 DRC passes over strips of the die
  one after another (about 3 minutes each), so it sets the length of CI, and
  the 30-minute aim cannot be met while CI keeps it.
- The hand-off views are built from layout R
  (runs/2026-12-26-views-layout-r.rst). They were read by OpenROAD and
  OpenSTA in a trial parent only, not into the NIC, and shift mode has no
  timing model (doc/integration.rst, Not checked).
- The fill start case reads no stream bytes, so no test shows that an
  operation gathers a beat taken just before its START while later beats
  arrive (doc/verification.rst, the `fill_start` set).

No locked limit is pending. signoff/pending holds the four missed aims above
as the project's own rows, with their best figures and the attempts made.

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
| `make walker-queue-fails` | the walker unit bench on a copy of the issue stage whose count in flight leaves out `c1_valid`, which must fail the full block queue case |
| `make top-queue-fails` | the top-level bench's rates run on the same copy, which must fail the span check alone |
| `make top-fill-start-lanes4` | the `fill_start` set, a START during a fill stream, on the top-level bench built at four lanes |
| `make top-fill-start-fails` | the `fill_start` set on a copy of the fill unit that waits for the port to go idle, which must fail the first-beat bound alone |
| `make views` | the hand-off views of the final layout into build/views (doc/integration.rst) |
| `make views-compare` | each corner's timing model beside flat timing of the routed netlist |
| `make views-parent` | a trial parent that routes ports on M4 to M7 to the abstract's pins |
| `make signoff` | the flow to the final layout, then the own checks beside the whole `signoff run` (log in build/signoff_run.log); fails on any verdict but SIGNOFF PASS. `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `signoff run signoff/taniwha_dte.toml --only lock,design,bench` | sign-off of the sources |

Each own check has a `-fails` target that plants a fault and requires the
check to fail on it. CI (`.ci/run`) runs the tests, the mutant proofs and the sign-off
of the sources with coverage and mutants beside the flow to the final layout with its
floorplan checks. The early sign-off of the placement runs beside the flow after
placement, and sign-off's routing check, its slack check and the equivalence of the
final netlist run side by side on the final layout.

`build/` is meant to be a link to a cache folder; every result is rebuilt from
the committed files.
