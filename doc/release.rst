Release 1.0
===========

Release 1.0 is the first hand-off of Taniwha-DTE to chip integration: the RTL,
its testbenches and reference model, the constraints, the flow that builds
the final layout, and the scripts that write the hand-off views from it. It
is **not signed off**. The whole sign-off run ends SIGNOFF OPEN, because two
throughput goals stay on the pending list.

Every figure in this note comes from one run on a fresh clone of commit
``ead2083`` with an empty build folder, on 2026-12-24 (runs/2026-12-24-release.rst).
The clone ran ``make test``, ``make signoff`` and ``make views``. Commit
``ead2083`` builds layout N. The commits after it up to this release add
documents, run records, a mutant bench comparison with its formal harness,
and a longer sign-off time-out, and touch neither the RTL, the constraints
nor the flow.

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, top ``taniwha_dte``
     - rtl/
   * - specification, interface, unit notes, design review
     - doc/
   * - reference model and case generator
     - model/, tests/cases/
   * - testbenches and formal harnesses
     - tb/
   * - constraints for the modes ``func`` and ``shift``
     - constraints/
   * - floorplan, scan, clock-tree and routing scripts, flow settings
     - flow/
   * - own checks and the view scripts
     - scripts/
   * - sign-off configuration, locked limits, pending list
     - signoff/
   * - tool layer (synthesis script, make include, hooks)
     - tools/

Nothing generated is in the release. ``make signoff`` rebuilds the layout and
runs every check, and ``make views`` writes the hand-off views into
build/views from the final database (doc/integration.rst, Views).

Verdict
-------

Release 1.0 is not signed off. In the release run every own check passed
(floorplan in both modes, final layout, clock insertion and skew, scan shift
through the 16 chains, four-state), and the whole ``signoff run`` ended
SIGNOFF FAIL after 4 h 55 min. It passed 23 checks (lock, design, size, bench,
placement, coverage, structure, grid, crossings, equivalence, LVS, macros,
electrical, parasitics, corners, slack, RTL, power, IR drop, gate-level
simulation, mutants, DRC and routing), with 5 N/A. It failed these:

- ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` share one
  constraint audit of the routed layout, which runs single-threaded in each
  mode and had not finished after the 180-minute limit that patience 3 gives.
  They failed without a finding. The configuration now sets patience 6, and
  the project's own clock check stands in for the clock figures meanwhile.
- ``record`` compares the run's main figures with runs/signoff.csv, which
  still holds layout J's (cell area 33,046 um2 against 30,061, wire length
  2.067 m against 2.109 m), and the audit's four figures were not measured.
- ``goals`` is open on the two pending rate goals.

``signoff run --release`` was not run, since it requires that nothing is
open.

A second whole run on 2026-12-25, on the same layout with patience 6 and
``--record`` (run record Whole sign-off of layout N with the longer
time-out), ended SIGNOFF OPEN. The two constraint audits finished in 2 h 34
min and 3 h 0 min, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
passed, ``record`` wrote layout N's figures to runs/signoff.csv, and only
``goals`` stayed open. Every other figure equalled the release run's.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup at SS, ``func`` and ``shift``
     - +16.0 ps, +4.85 ns
   * - setup at FF
     - +165.2 ps
   * - hold at FF, TT and SS, both modes
     - +7.7 ps, +16.4 ps, +26.3 ps
   * - clock insertion and skew at SS
     - 322.3 to 366.7 ps, 44.4 ps
   * - clock insertion and skew at FF
     - 212.1 to 245.3 ps, 33.2 ps
   * - static drop at the workload, VDD and VSS
     - 2.14%, 1.93% (266 mW at TT)
   * - utilization, placed and final
     - 59.8%, 62.1%
   * - SLVT share
     - 10.9% of 170,908 cells
   * - hold cells
     - 13,932
   * - throughput, gather latency
     - 74.85 GB/s, 5 cycles
   * - mutants caught
     - 28 of 30, 19 of 20 in control

Views
-----

``make views`` writes the views into build/views from the final database of
``make signoff``, and ``make views-compare`` times each Liberty model beside
flat timing of the routed netlist. In the release run the views took 50
minutes on three threads with the comparison.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - size (MB)
   * - GDS, merged with the kit's cells
     - ``taniwha_dte.gds``
     -
     - 301.5
   * - LEF abstract, M1 to M7 obstructed, supply pins on M8 and M9
     - ``taniwha_dte.lef``
     -
     - 0.29
   * - Liberty timing models, functional mode
     - ``taniwha_dte_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - 4.78, 4.78, 4.79
   * - netlist without and with supplies
     - ``taniwha_dte.v``, ``taniwha_dte.pg.v``
     -
     - 34.9, 56.5
   * - parasitics
     - ``taniwha_dte.spef``
     - every corner
     - 325.2
   * - constraints, functional and shift mode, resolved
     - ``taniwha_dte.func.sdc``, ``taniwha_dte.shift.sdc``
     - every corner
     - 0.86, 0.85

Each model agrees with flat timing within 1.6 ps at every corner for every
port group's setup, hold and clock-to-output, except the ``scan_in`` setup,
which the model reads 24 to 49 ps short for the reason given in the
integration notes (Timing models). A trial parent routed 15 nets to the
abstract's pins with no router marker, and every planted fault of
``make views-fails`` failed its check.

Open items
----------

- ``bench_rate_op1`` and ``bench_rate_op3``: fp64 blocks of 9 and 12 at a
  gap of 31 words run at 4.5 and 6.0 elements a cycle against 7.9 (design
  review R2-3). Two read planners were built and reviewed outside the release
  and did not land (runs/2026-12-24-read-planner.rst and
  runs/2026-12-24-read-planner-2.rst).
- A vector of structs with a block length above one, or a negative stride,
  pays a push and a two-cycle struct load each block. A change that groups
  the instances passed its design review after fixes, and its one layout
  ended 0.04 ps short of setup in the flow's report. It has had no whole
  sign-off run and is not in the release (runs/2026-12-25-walker-groups.rst).
- The constraint audit behind ``clocks``, ``sdc``, ``constrained`` and
  ``exceptions`` timed out, and runs/signoff.csv held layout J's figures,
  so the release run ended SIGNOFF FAIL. The second whole run closed both
  and ended SIGNOFF OPEN.
- Clock insertion 366.7 ps at SS against the aim of 360 ps
  (runs/2026-12-25-clock-tree.rst).
- 13,932 hold cells against the aim of 10,000.
- The walker's 40 ps setup margin at placement is not met.
- The drop at the power plan's default-activity bound (448 mW) was not run,
  and scaled from the workload it would exceed 21 mV on VDD.
- CI takes about 80 minutes against its 30-minute aim.
- One walker mutant survivor had a bench comparison and no proof. It has been
  proved since the release (Taniwha-DTE verification, Stack top proof).
- The views have not been read into the NIC.

The README lists each with its cause.
