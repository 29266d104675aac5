Runs
====

One row for each run that decided something. Slack is worst setup slack at
SS with 5% OCV and 26 ps uncertainty, TNS the total negative slack. Area is
standard-cell area after the stage.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis
     - synthesis
     - +11 (estimate)
     -
     - not run
     -
     -
     - 23,028
     - first_synthesis.rst
   * - placement, 2026-12-23
     - placement
     - -31.0
     - -0.56
     - not run
     - not run
     - not run
     - about 26,300 with scan
     - 2026-12-23-placement.rst
   * - clock tree and route, 2026-12-23
     - detailed route, GDS
     - -10.1 at global route
     -
     - repaired at FF, 5 ps margin
     - 594 edges over adjusted capacity, none short of tracks
     - 76 router markers on M4 at abutting SRAMs, 0 after the SRAM gap
     - 65% of the core
     - 2026-12-23-route.rst
   * - equivalence, 2026-12-23
     - placed netlist against the RTL
     -
     -
     -
     -
     -
     -
     - 2026-12-23-equivalence.rst
   * - equivalence without unknown values, 2026-12-24, commit a8e9e73
     - synthesized and placed netlists against the changed RTL
     -
     -
     -
     -
     -
     -
     - 2026-12-24-equivalence.rst
   * - layout A, 2026-12-24 (shift fixes, two-pitch SRAM gap)
     - detailed route, GDS
     - -51.7 (flow report)
     - -0.93
     - met at FF
     - 807 edges over adjusted capacity, none short of tracks
     - 0 (24 between SRAMs at a one-pitch gap before)
     - 33,423, 65.4% of the core
     - 2026-12-24-signoff.rst
   * - layout B, 2026-12-24 (useful skew, unbounded)
     - detailed route, GDS
     - +25.8 (flow report)
     - 0
     - met at FF
     - 779 edges over adjusted capacity, none short of tracks
     - 0
     - not kept: insertion 392.7 ps, skew 75.3 ps
     - 2026-12-24-signoff.rst
   * - layout C, 2026-12-24, commit d1a305b
     - detailed route, GDS, sign-off run cut off by a machine stop
     - +12.8 (sign-off, SS)
     - 0
     - +2.3 ps at FF (sign-off)
     - 783 edges over adjusted capacity, none short of tracks
     - 0
     - 33,731, 65.7% of the core
     - 2026-12-24-signoff.rst
   * - layout D, 2026-12-24 (useful skew, looser bound, 10 ps repair margin)
     - detailed route, GDS
     - +3.0 (flow report)
     - 0
     - met at FF
     - 517 edges over adjusted capacity, none short of tracks
     - 0
     - not kept: insertion 402.5 ps, skew 62.6 ps
     - 2026-12-24-signoff.rst
   * - layout E, 2026-12-24 (stitcher that sees reset synchronizers)
     - detailed route, GDS
     - -47.6 (flow report)
     - -2.70
     - met at FF
     - 670 edges over adjusted capacity, none short of tracks
     - 0
     - not kept: setup missed
     - 2026-12-24-signoff.rst
   * - layout G, 2026-12-24 (mended stitcher, two-strap M7, routed-layout repair)
     - detailed route, GDS, sign-off run stopped after the electrical check failed
     - +6.9 (sign-off, SS)
     - 0
     - +5.1 ps at FF (sign-off)
     - 822 edges over adjusted capacity, none short of tracks
     - 0
     - 33,548, 65.5% of the core; not kept: scan-enable slew 333 ps, limit 320 ps
     - 2026-12-24-signoff.rst
   * - layout H, 2026-12-24, commit 12cf4ed (scan control leaves regrouped after placement)
     - detailed route, GDS, sign-off run stopped after the electrical check failed
     - +12.0 (flow report)
     - 0
     - met at FF
     - 710 edges over adjusted capacity, none short of tracks
     - 0
     - 34,577, 66.7% of the core; not kept: three test-enable slews, a lost port buffer
     - 2026-12-24-signoff.rst
   * - layout I, 2026-12-24 (every port buffer kept from all repairs)
     - detailed route, GDS
     - -40.3 (flow report, after the routed-layout repair)
     - -1.98
     - met at FF
     - 659 edges over adjusted capacity, none short of tracks
     - 0
     - not kept: setup missed
     - 2026-12-24-signoff.rst
   * - layout J, 2026-12-24, commit e0ee3e3 (kept; port buffers restored after the first repair)
     - detailed route, GDS, whole sign-off run
     - +17.3 (sign-off, SS)
     - 0
     - +8.0 ps at FF (sign-off)
     - 708 edges over adjusted capacity, none short of tracks
     - 0
     - 33,441, 65.4% of the core
     - 2026-12-24-signoff.rst
   * - hand-off views, 2026-12-24, of layout J
     - views and model comparison
     -
     -
     -
     -
     -
     -
     - 2026-12-24-views.rst
   * - layout K, 2026-12-24 (J's placement; chains reordered by clock leaf after the tree)
     - detailed route, GDS
     - +14.4 (sign-off, SS)
     - 0
     - +5.0 ps (sign-off); 21,331 hold cells
     - not kept
     - 0
     - 62.5% of the core; not kept: two test-enable slews after the tree moved the clock gates
     - 2026-12-24-hold-repair.rst
   * - layout L, 2026-12-24 (as K, hold buffers HB1 to HB4)
     - detailed route, GDS
     - +7.1 (flow report)
     - 0
     - +8.4 ps (flow report); 15,254 hold cells
     - 626 left by the last incremental global route
     - 0
     - 61.7% of the core
     - 2026-12-24-hold-repair.rst
   * - layout L with BUFx8 to BUFx16f in the clock tree, 2026-12-24
     - detailed route, GDS
     - +10.7 (flow report)
     - 0
     - +7.9 ps (flow report)
     - 2,394 left by the last incremental global route
     - 0
     - 61.9%; not kept: latest clock pin 375.3 ps at SS against 371.4
     - 2026-12-24-hold-repair.rst
   * - layout M, 2026-12-24 (as L, HB3 and HB4 only, scan control leaves split after the tree)
     - detailed route, GDS, sign-off slack and electrical (clocks stopped unfinished)
     - +11.2 (flow report), slack 36 of 36 (sign-off)
     - 0
     - +8.4 ps (flow report); 11,207 hold cells
     - 525 left by the last incremental global route
     - 0
     - 55,546 with SRAMs, 61.6% of the core
     - 2026-12-24-hold-repair.rst
   * - read planner, 2026-12-24 (first attempt at R2-3)
     - benches, design review, synthesis; no layout
     - -95 in whole-block synthesis (result credit)
     -
     -
     -
     -
     - 144,223 synthesized cells
     - 2026-12-24-read-planner.rst
   * - read planner, 2026-12-24 (second attempt at R2-3, commit 6d1711d outside this release)
     - benches, design review, synthesis, trial layout to GDS
     - +9.1 (flow report)
     - 0
     - +4.2 ps (flow report)
     -
     -
     - 180,140 final cells, 63.5%; not kept: latest clock pin 396.0 ps at SS
     - 2026-12-24-read-planner-2.rst
   * - read planner, 2026-12-25 (third attempt at R2-3: early reads from the expand stage, branch rates3, design-reviewed at fb934d5, findings answered at bfb28e6)
     - benches, sweeps, synthesis, design review, sign-off of bench, coverage and mutants; no layout
     - 16 ps margin by the synthesis estimate
     -
     - not run
     - not run
     - not run
     - 145,747 synthesized cells (+4,616)
     - 2026-12-25-read-planner-3.rst
   * - layout N0, 2026-12-24 (aligner and walker changes, BUFx4 to BUFx16f in the clock tree)
     - detailed route, GDS
     - +10.5 (flow report)
     - 0
     - +6.2 ps (flow report)
     - 60 left by the last incremental global route
     - 0
     - not kept: latest clock pin 412.1 ps at SS, over the 380 ps limit
     - 2026-12-24-hold-repair.rst
   * - layout N, 2026-12-24, commit bcbc2f8 (as N0, BUFx8 to BUFx16f in the clock tree)
     - detailed route, GDS, sign-off slack and electrical (clocks stopped unfinished)
     - +16.0 (sign-off, SS)
     - 0
     - +7.7 ps at FF (sign-off); 13,932 hold cells
     - 1,252 left by the last incremental global route
     - 0
     - 55,737 with SRAMs, 62.1% of the core
     - README, targets table
   * - CI on a clean clone of commit bcbc2f8, 2026-12-24
     - tests, sign-off of the sources, flow to the final layout, routing and slack, equivalence
     - slack 36 of 36 (sign-off)
     - 0
     - met
     - 1,252 left by the last incremental global route
     - 0, routing 5 of 5 (sign-off)
     - same databases as layout N (equal hashes at every stage)
     - README, Open items (92 minutes)
   * - hand-off views, 2026-12-24, of layout N (clean clone of commit ead2083)
     - views, model comparison, parent trial
     -
     -
     -
     -
     - 0 router markers in the parent trial
     - 30,456 (``make check-final`` in the clone)
     - 2026-12-24-views-layout-n.rst
   * - clock gate copies, 2026-12-25, layout N's placement
     - detailed route, GDS, own checks; equivalence of the tree stage without an answer at 1,800 s
     - -10.2 (final report)
     - -0.10
     - +7.5 ps (routed repair); 10,311 hold cells
     - 50 left by the last incremental global route
     - 0
     - 55,739 with SRAMs, 62.1% of the core
     - 2026-12-25-clock-tree.rst
   * - clock gate copies, 2026-12-25, placement of the changed RTL
     - detailed route, GDS, own checks
     - +12.4 (final report)
     - 0
     - +6.9 ps (routed repair); 12,587 hold cells
     - 1,517 left by the last incremental global route
     - 0
     - 57,627 with SRAMs, 64.2% of the core
     - 2026-12-25-clock-tree.rst
   * - release run, 2026-12-24, clean clone of ead2083 (layout N)
     - test, flow to GDS, own checks, whole sign-off (SIGNOFF FAIL: constraint audit timed out, record of layout J), views
     - +16.0 (sign-off, SS)
     - 0
     - +7.7 ps at FF (sign-off); 13,932 hold cells
     -
     - 0 (sign-off routing 5 of 5, DRC 3 of 3)
     - 30,456 (62.1% of the core with the SRAMs)
     - 2026-12-24-release.rst
   * - whole sign-off of layout N, 2026-12-25, clone of e39b4e6 with the release run's build, patience 6, --record
     - own checks, whole sign-off (SIGNOFF OPEN: every check passed but the two pending rate goals)
     - +16.0 (sign-off, SS)
     - 0
     - +7.7 ps at FF (sign-off); 13,932 hold cells
     -
     - 0 (sign-off routing 5 of 5, DRC 3 of 3)
     - 30,061 (62.1% of the core with the SRAMs)
     - 2026-12-25-signoff.rst
   * - layout of the walker groups, 2026-12-25, commit 86c29eb outside this release
     - detailed route, GDS, own final and clock checks
     - -0.04 (flow report), issue stage element counter
     - -0.00
     - +26.5 ps at SS (timing run on the final database); 13,519 hold cells
     - 793 left by the last incremental global route
     - 0
     - 56,682 with SRAMs, 63.1% of the core
     - 2026-12-25-walker-groups.rst
   * - layout of the walker long paths, 2026-12-25, commit c6fa33a on branch walker3, outside this release
     - detailed route, GDS, own final and clock checks
     - +10.47 (flow report and timing run), bridge data crossing; walker +13.9
     - 0.00
     - +26.9 ps at SS (timing run on the final database); 12,135 hold cells
     - 817 left by the last incremental global route
     - 0
     - 56,214 with SRAMs, 62.6% of the core
     - 2026-12-25-walker-paths.rst
   * - clock gate copies within the enables' reach, 2026-12-25, layout N's placement, branch clocktree
     - detailed route (no GDS), own checks, sign-off electrical, equivalence of the final netlist through the synthesized netlist
     - +11.6 (final report)
     - 0
     - +7.5 ps (routed repair); 11,072 hold cells
     - 12 left by the last incremental global route
     - 0
     - 55,802 with SRAMs, 62.2% of the core
     - 2026-12-25-clock-tree.rst
   * - placement of the walker long paths with the early reads, 2026-12-25, commit c520cd0 on branch next, outside this release
     - placement and walker ends; not routed
     - -14.2 (placement estimate), lane 2; walker +8.6
     - -0.03
     - not run
     - not run
     - not run
     - 30,169 (61.8% of the core with the SRAMs)
     - 2026-12-25-next-layout.rst
   * - layout of the walker long paths with the early reads, second trial, 2026-12-25, commit d8613b6 on branch next2, outside this release
     - detailed route, GDS, own final and clock checks, equivalence of the final netlist
     - +10.76 (flow report and timing run), bridge data crossing; walker +26.6
     - 0.00
     - +24.2 ps at SS (timing run on the final database); 11,557 hold cells
     - 590 left by the last incremental global route
     - 0
     - 57,804 with SRAMs, 64.4% of the core
     - 2026-12-25-next2-layout.rst
   * - CI rehearsal, 2026-12-25, clean clone of 9843ec0, empty HOME
     - tests, mutant proofs, sign-off of the sources, flow to GDS, floorplan and final checks, routing and slack, equivalence of the final netlist
     - pass (sign-off slack)
     - 0
     - pass (sign-off slack)
     -
     - 0 (sign-off routing)
     - layout N, 80 minutes in all
     - .ci/run
   * - layout P from an empty build folder, whole sign-off, 2026-12-25, commit 0ad2dce
     - flow to GDS (15.5 min at eight threads), own checks, whole ``signoff run -j 8 --record``
     - +16.8 (sign-off slack, SS)
     - 0
     - +4.3 ps at FF (sign-off slack); 11,557 hold cells
     -
     - 0 (sign-off drc)
     - 57,804 with SRAMs, 64.4% of the core; electrical failed on the scan branch slew; the constraint audits had not ended at 5 h 15 min
     - 2026-12-25-layout-p.rst
   * - layout P1, scan control branches to SLVT by the routed-layout ECO, 2026-12-25, commit d675984
     - route step and final layout again, own checks, sign-off electrical, slack, corners, parasitics, drc, lvs and equiv (82 min on three jobs)
     - +16.8 (sign-off slack, SS)
     - 0
     - +4.3 ps at FF (sign-off slack)
     -
     - 0 (sign-off drc)
     - same cells and wires as layout P; worst slew 298.0 ps at SS
     - 2026-12-25-layout-p.rst
   * - drop at the power plan's default-activity bound, 2026-12-25, layout P1, commit 6d71bfc
     - static drop of both nets at TT, timer's default activity and 3 mW for each SRAM (457.5 mW), ``make ir-bound``: VDD 24.5 mV, VSS 26.8 mV, over the 21 mV limit
     -
     -
     -
     -
     -
     - layout P1's cells and wires
     - 2026-12-25-ir-bound.rst
   * - hand-off views, 2026-12-25, of layout P1 (fresh clone of commit cfed3e8)
     - views, model comparison, parent trial, planted faults
     -
     -
     -
     -
     - 0 router markers in the parent trial
     - 32,523 (``make check-final`` in the clone)
     - 2026-12-25-views-layout-p1.rst
   * - whole sign-off of layout P1, 2026-12-25, fresh clone of commit cfed3e8, empty build folder
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: flow 10 min, own checks pass, SIGNOFF PASS in 4 h 44 min (28 passed), runs/signoff.csv renewed
     - +16.8 (sign-off slack, SS)
     - 0
     - +4.3 ps at FF (sign-off slack)
     -
     - 0 (sign-off drc, routing)
     - 32,128 cells, 64.4% of the core
     - 2026-12-25-signoff-layout-p1.rst
   * - drop at the default-activity bound by grid stage, 2026-12-26, layout P1 of commit cfed3e8
     - ``make ir-bound``'s script with grid layers set near zero resistance in turn: the rails carry 9.4 mV (VDD) and 9.2 mV (VSS) of the 24.5 and 26.8 mV, on one row of packer cells that draw 12.6 uW/um2 at the bound and 0.96 uW/um2 at the workload
     -
     -
     -
     -
     -
     - layout P1's cells and wires
     - 2026-12-26-ir-bound-cause.rst
   * - CI rehearsals, 2026-12-26, clean clones of commits 354c360 and ea8c097, empty HOME
     - ``.ci/run``: 4,983 s with the old step order, 3,468 s with the early sign-off beside the flow and the routing and slack checks as two runs; both pass, same final DEF as layout P1
     - +16.8 (slack check passes, 36 of 36)
     -
     -
     -
     - 0 (routing 5 of 5)
     - layout P1
     - 2026-12-26-ci.rst
   * - layout Q, M5 straps every 2.7 um, 2026-12-26, branch layout-q of commit 6a1a579, outside this release
     - final layout (flow 7 min 24 s); ``make ir-bound`` 16.0 and 15.0 mV (pass); sign-off slack 36 of 36, electrical 13 of 13, grid, routing, ir (10.5 and 11.1 mV at the workload), DRC 3 of 3 and LVS 7 of 7 pass; scan shift, four-state and equivalence pass; no whole run
     - +19.1 (sign-off slack, SS)
     - 0
     - +6.8 ps at FF (sign-off slack)
     -
     - 0 (sign-off drc, routing)
     - 32,441 cells, 64.3% of the core
     - 2026-12-26-layout-q.rst
   * - gate-level bench with the span check, 2026-12-26, bench of commit 354c360 on layout P1's synthesized and final netlists
     - ``signoff run --only gatesim -j 3``: 24 of 24 pass in 19,036 s beside other runs; the rates run's span pair passes on both netlists
     -
     -
     -
     -
     -
     - layout P1
     - 2026-12-25-signoff-layout-p1.rst
   * - fill start and bridge reset mends with M5 straps every 2.7 um, 2026-12-26, placement of commit 6d3b4a6 and with layout P1's grid
     - placement: ``make check-floorplan`` fails, 62.1% and 62.0% of the core against 62%; the setup repair ended at +47.3 ps against its 10 ps aim at +0.4% of area
     - +30.1 (placement)
     -
     - not run
     -
     -
     - 30,392 with P1's grid (P1 30,174)
     - 2026-12-26-signoff-layout-r.rst
   * - layout R, setup repair at placement held to 62% utilization, 2026-12-26, fresh clone of commit c169ea5, empty build folder
     - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``: flow 8 min 19 s, own checks pass; first sign-off process stopped by the out-of-memory killer beside other runs, run again on the same build: SIGNOFF PASS in 3 h 10 min (27 passed), runs/signoff.csv renewed
     - +15.6 (sign-off slack, SS)
     - 0
     - +4.3 ps at FF (sign-off slack)
     -
     - 0 (sign-off drc, routing)
     - 32,792 cells, 64.7% of the core
     - 2026-12-26-signoff-layout-r.rst
   * - hand-off views, 2026-12-26, of layout R (fresh clone of commit c169ea5)
     - ``make views views-compare views-parent views-fails``: every view written and checked, every planted fault caught
     -
     -
     -
     -
     - 0 router markers in the parent trial
     - 32,792 (``make check-final`` in the clone)
     - 2026-12-26-views-layout-r.rst
   * - CI on a clean checkout of commit 90cc4d8, 2026-12-26
     - ``.ci/run``: tests, sign-off of the sources, flow to the final layout, early sign-off, routing and slack checks, equivalence; passed in 2,991 s (its log is not kept)
     -
     -
     -
     -
     -
     - layout R
     - README, Open items (2,991 s)
