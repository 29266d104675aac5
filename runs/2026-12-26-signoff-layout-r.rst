Whole sign-off of layout R, 2026-12-26
======================================

Layout R takes into the layout the two RTL mends of the fill start and the
bridge's acknowledge across a core reset (Taniwha-DTE specification, RTL
freeze), with the M5 straps every 2.7 um of layout Q (run record Layout Q: M5
straps at half the pitch), which bring the drop at the power plan's
default-activity bound within its limit. Its setup repair at placement is
held to the 62% utilization that the outline was sized for. It is commit
``c169ea5``, and it replaces layout P1.

Placement over 62%
------------------

The first build of the mended RTL with the new grid filled 62.1% of the core
at placement (62.0% with layout P1's grid), against 61.8% on layout P1, and
``make check-floorplan`` failed on the 62% bound. Synthesis gave 146,653
cells against 145,787, but only 51 um2 more area (the receive aligner alone
43 um2, with no RTL change). Most of the rise came from the setup repair
after detailed placement. On layout P1 it stopped at -27.3 ps, unable to close
every end, and took 0.1% of area back. On the new netlist it closed every end
and its last step, which sizes every cell together, took the worst end to
+47.3 ps against its 10 ps aim, at +0.4% of area. The placed cells grew by
218.6 um2 against P1's rebuilt placement, 856 of them rebuffers on loads in
the crossbar (+341), the walker (+199), the receive aligner (+127) and the
stage buffer (+99).

.. code-block:: text

   # layout P1 (commit 9a35838, placement rebuilt)
   final |  4657 | 30679 | 2151 | 0 | 137 |  -0.1% |  -27.335 |  -68.5 | 4
   # mended RTL, P1's grid
   final |  3929 | 42574 | 2383 | 0 | 279 |  +0.3% |   37.042 |    0.0 | 0
   FAIL: utilization 62.0% lies outside 45% to 62%

An area recovery after the repair (``repair_timing -recover_power``) changed
no cell. Holding the repair to 62% utilization (``-max_utilization``) let it
meet its aim at less area: it ended at +14.5 ps (+29.9 ps after detailed
placement) at +0.1% of area, and the placement fills 61.9% (30,297 um2 of
cells).

.. code-block:: text

   final |  1303 | 45001 | 1466 | 0 | 367 |  +0.1% |   14.500 |    0.0 | 0
   ok:   utilization 61.9% (cells 30297 um2, SRAMs 25281 um2, core 89785 um2)

Runs
----

A fresh clone of commit ``c169ea5`` with an empty build folder ran, from
12:35 UTC:

::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

The flow built layout R from synthesis in 8 min 19 s at eight threads, and
every own check passed on it. The sign-off process of that target was stopped
at 12:59 by the kernel's out-of-memory killer (14.2 GB resident), because the
hand-off views, an equivalence proof of the final netlist and a drop analysis
ran beside it, so the target failed for want of a verdict. The same target was
run again in the same clone at 13:59 with nothing else running. The flow's
results were up to date, so it ran the own checks again and the whole
sign-off run on the same final database.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - time
     - result
   * - flow, synthesis to GDS, eight threads
     - 12:35
     - 8 min 19 s
     - layout R
   * - own checks: floorplan (both modes), final, clock, scan shift, four-state
     - 12:43, again at 13:59
     - about 2 min each time
     - pass
   * - ``signoff run signoff/taniwha_dte.toml -j 8 --record``
     - 13:59
     - 3 h 10 min (13:59 to 17:09)
     - SIGNOFF PASS, 27 passed, 7 not applicable

The lock check read N/A, because the clone under the build cache has no lock
beside it. ``signoff run --only lock`` from a checkout of the same commit
beside the lock passed (2 of 2).

Sign-off
--------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 107 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  placement    4 of 4 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 277 s
   PASS  grid         7 of 7 items passed, 317 s
   PASS  crossings    8 of 8 items passed, 540 s
   PASS  equiv        6 of 6 items passed, 760 s
   PASS  rtl          6 of 6 items passed, 1030 s
   PASS  macros       7 of 7 items passed, 1973 s
   PASS  lvs          7 of 7 items passed, 2202 s
   PASS  electrical   13 of 13 items passed, 2798 s
   PASS  parasitics   3 of 3 items passed, 2803 s
   PASS  corners      11 of 11 items passed, 2815 s
   PASS  slack        36 of 36 items passed, 2815 s
   PASS  power        4 of 4 items passed, 3940 s
   PASS  ir           2 of 2 items passed, 5334 s
   PASS  mutants      2 of 2 items passed, 6270 s
   PASS  gatesim      24 of 24 items passed, 6298 s
   PASS  drc          3 of 3 items passed, 6385 s
   PASS  routing      5 of 5 items passed, 11404 s
   PASS  exceptions   3 of 3 items passed, 11407 s
   PASS  clocks       16 of 16 items passed, 11411 s
   PASS  constrained  19 of 19 items passed, 11411 s
   PASS  sdc          23 of 23 items passed, 11413 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       280 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS taniwha_dte: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout P1
     - layout R
     - check
   * - setup at SS, func
     - +16.8 ps
     - +15.6 ps
     - sign-off ``slack``
   * - setup at TT and FF, func
     - +124.2, +168.8 ps
     - +111.3, +152.3 ps
     - sign-off ``slack``
   * - setup at SS, shift
     - +4,865.9 ps
     - +4,865.5 ps
     - sign-off ``slack``
   * - hold at FF, TT, SS, both modes
     - +4.3, +11.8, +24.1 ps
     - +4.3, +8.7, +17.1 ps
     - sign-off ``slack``
   * - worst slew at SS
     - 298.0 ps
     - 312.7 ps (``rebuffer23779/Y``, limit 320 ps)
     - sign-off ``electrical``
   * - clock at SS (earliest, latest, skew)
     - 306.9, 354.5, 47.6 ps
     - 324.8, 358.9, 34.1 ps
     - ``make check-clock-final``
   * - clock at FF (earliest, latest, skew)
     - 205.1, 238.8, 33.7 ps
     - 222.8, 248.5, 25.6 ps
     - ``make check-clock-final``
   * - utilization, placed and final
     - 61.8%, 64.4%
     - 61.9%, 64.7%
     - ``make check-floorplan``, ``make check-final``
   * - SLVT share
     - 10.8% of 182,383
     - 10.2% of 184,747
     - ``make check-final``
   * - hold cells
     - 11,557
     - 12,719
     - final netlist (instances ``hold*``)
   * - synthesized cells, registers
     - 145,787, 47,291
     - 146,653, 47,301
     - synthesis
   * - walker's worst end at placement
     - +1.2 ps
     - +31.4 ps (``u_walker.w_block[43]``)
     - ``make walker-ends``
   * - drop at the workload, VDD and VSS
     - 14.5 mV (2.07%), 15.0 mV (2.15%) at 271.2 mW
     - 11.0 mV (1.57%), 10.5 mV (1.51%) at 275 mW
     - sign-off ``ir``
   * - drop at the default-activity bound, VDD and VSS
     - 24.5 mV, 26.8 mV (over 21 mV)
     - 17.0 mV, 17.0 mV at 450.7 mW
     - ``make ir-bound``
   * - coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 99.1%
     - sign-off ``coverage``
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 19 of 20
     - sign-off ``mutants``

The hold cells rose by 1,162 and the final utilization by 0.3 points, so both
aims stay missed. The skew fell by 13.5 ps at SS. The walker's placement end
came to +31.4 ps, under its 40 ps aim.

Other checks on layout R
------------------------

- ``make equiv-final`` in the clone: EQUIVALENT.
- ``make ir-bound`` in the clone: VDD and VSS 17.0 mV, within 21 mV.
- ``make walker-ends`` in the clone: worst walker end +31.4 ps.
- ``signoff run --early`` on layout R's placed DEF, from a checkout of the same
  commit: lock, placement, exceptions (3 of 3), constrained (19 of 19) and
  sdc (23 of 23) passed.
- ``signoff run --only lock,design,bench,coverage,mutants -j 3`` on a fresh
  clone of commit ``18831aa``, whose RTL and benches are those of
  ``c169ea5``: all passed, mutants 27 of 30 and 19 of 20 in control.
- The hand-off views (run record Hand-off views of layout R).

Not checked
-----------

- The open OpenROAD cross-check of the drop at the bound was not run on
  layout R.
- No CI rehearsal of this commit ran on this machine, so the CI time of the
  longer fill runs is not known.
