Whole sign-off of layout N with the longer time-out, 2026-12-25
================================================================

The release run of 2026-12-24 ended SIGNOFF FAIL because the constraint audit
behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not finished
in 180 minutes, and because runs/signoff.csv still held layout J's figures.
We ran the whole sign-off once more on layout N, with the configuration's
patience 6 and ``--record``, on a quieter machine.

The run used the clean clone of the release run, fast-forwarded to commit
``e39b4e6`` (documents, run records, the mutant harness and ``patience = 6``
after ``ead2083``). Its build folder still held layout N as the release run
had built it from an empty folder, and nothing in the flow's inputs changed,
so no stage was rebuilt. Three other jobs (syntheses, placements and benches
of the branches below) shared the machine for most of the run.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - time
     - result
   * - own checks: floorplan (both modes), final, clock, scan shift, four-state
     - 07:10
     - 3 min
     - pass
   * - ``signoff run signoff/taniwha_dte.toml -j 8 --record``
     - 05:22
     - 4 h 40 min
     - SIGNOFF OPEN, ``goals`` open on the two pending rates

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 137 s
   PASS  size         2 of 2 items passed, 141 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  placement    4 of 4 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  structure    7 of 7 items passed, 232 s
   PASS  grid         7 of 7 items passed, 393 s
   PASS  crossings    8 of 8 items passed, 814 s
   PASS  macros       7 of 7 items passed, 1345 s
   PASS  equiv        6 of 6 items passed, 1346 s
   PASS  lvs          7 of 7 items passed, 2916 s
   PASS  rtl          7 of 7 items passed, 4181 s
   PASS  electrical   13 of 13 items passed, 4952 s
   PASS  parasitics   3 of 3 items passed, 4963 s
   PASS  slack        36 of 36 items passed, 4980 s
   PASS  corners      11 of 11 items passed, 4980 s
   PASS  power        4 of 4 items passed, 5442 s
   PASS  mutants      2 of 2 items passed, 6256 s
   PASS  ir           2 of 2 items passed, 7106 s
   PASS  gatesim      24 of 24 items passed, 7975 s
   PASS  routing      5 of 5 items passed, 8415 s
   PASS  drc          3 of 3 items passed, 8621 s
   PASS  exceptions   3 of 3 items passed, 16735 s
   PASS  clocks       16 of 16 items passed, 16740 s
   PASS  constrained  19 of 19 items passed, 16741 s
   PASS  sdc          23 of 23 items passed, 16761 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN taniwha_dte (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The constraint audit of each mode again ran single-threaded on the routed
netlist with its parasitics. It started at 06:47 (``shift``) and 07:01
(``func``), once the jobs ahead of it had left a slot, and ended at 09:21 and
10:01, 2 h 34 min and 3 h 0 min. Both lie within the 360 minutes of patience 6
and beyond the 180 of patience 3. Most of the time goes to the port census,
which traces every one of the 1,851 ports twice, before and after the path
exceptions are applied.

The audit's figures: 185,575 timed endpoints, 10 exceptions, 178 excepted
endpoints, 0.855 ns for every maximum delay. ``--record`` wrote the run's
20 main figures to runs/signoff.csv, so ``record`` is N/A in this run and
compares later runs with these figures. Against the old file, the cell area
(30,061 um2 from 33,046), the wire length (2.109 m from 2.067 m), the slacks,
the power and the endpoint count moved to layout N's values.

Every other figure equals the release run's on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - release run (patience 3)
     - this run
   * - setup at SS, ``func`` / ``shift``
     - +16.0 ps / +4,852.6 ps
     - +16.0 ps / +4,852.6 ps
   * - hold at FF, TT, SS (both modes)
     - +7.7, +16.4, +26.3 ps
     - +7.7, +16.4, +26.3 ps
   * - drop at the workload, VDD
     - 15.0 mV (2.14%)
     - 15.0 mV (2.14%)
   * - power at TT
     - 266.1 mW
     - 266.1 mW
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - ``clocks``, ``sdc``, ``constrained``, ``exceptions``
     - time-out
     - 16, 23, 19 and 3 items passed
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN

The own checks gave the same lines as the release run (latest clock pin
366.7 ps at SS and 245.3 ps at FF, skew 44.4 and 33.2 ps, 62.1% final
utilization, 10.9% SLVT, 44,942 scan flops in 16 chains, SCAN PASS,
four-state BENCH PASS).

What stays open
---------------

- The goals ``bench_rate_op1`` and ``bench_rate_op3`` (4.5 and 6.0 elements
  a cycle, at least 7.9), which signoff/pending lists. The third attempt at
  them meets both on its own branch and is not in this layout (run record
  Read planner, third attempt).
- The run was not made from an empty build folder. The release run built the
  same layout from one a day earlier, with equal stage hashes to the CI
  rehearsal of ``bcbc2f8``.
- ``--release`` was not run, since an open item fails it.
