Whole sign-off of layout P1, 2026-12-25
=======================================

Layout P1 is layout P with the routed-layout ECO that gives the 32 scan
control branch buffers their SLVT twin (run record Layout P from an empty
build, its whole sign-off and the scan branch ECO). Its whole sign-off run
ends SIGNOFF PASS.

A fresh clone of commit ``cfed3e8`` with an empty build folder ran, from
18:03 UTC:

::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - time
     - result
   * - flow, synthesis to GDS, eight threads
     - 18:03
     - 10 min 17 s
     - final DEF and netlist byte for byte those of the earlier layout P1 build
   * - own checks: floorplan (both modes), final, clock, scan shift, four-state
     - 18:14
     - about 35 min, beside the sign-off run
     - pass
   * - ``signoff run signoff/taniwha_dte.toml -j 8 --record``
     - 18:14
     - 4 h 44 min (17,032 s)
     - SIGNOFF PASS

The flow took 10 min against 15.5 min in layout P's run, because nothing else
shared the machine while it ran. The hand-off views were written from the
same final database while the run went on (run record Hand-off views of
layout P1), and a drop analysis at the power plan's bound ran on a copy of it
(run record Drop at the default-activity bound).

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 109 s
   PASS  bench        16 of 16 items passed, 113 s
   PASS  placement    4 of 4 items passed, 188 s
   PASS  structure    7 of 7 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  grid         7 of 7 items passed, 413 s
   PASS  crossings    8 of 8 items passed, 613 s
   PASS  equiv        6 of 6 items passed, 1295 s
   PASS  rtl          6 of 6 items passed, 1408 s
   PASS  lvs          7 of 7 items passed, 1470 s
   PASS  macros       7 of 7 items passed, 3261 s
   PASS  electrical   13 of 13 items passed, 3515 s
   PASS  parasitics   3 of 3 items passed, 3527 s
   PASS  corners      11 of 11 items passed, 3548 s
   PASS  slack        36 of 36 items passed, 3550 s
   PASS  power        4 of 4 items passed, 4096 s
   PASS  ir           2 of 2 items passed, 5866 s
   PASS  mutants      2 of 2 items passed, 11523 s
   PASS  drc          3 of 3 items passed, 12156 s
           note: the deck ran on 190 of the die's 950 windows; --seed draws others
           note: 153531 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 12437 s
   PASS  exceptions   3 of 3 items passed, 15866 s
   PASS  clocks       16 of 16 items passed, 15870 s
   PASS  constrained  19 of 19 items passed, 15871 s
   PASS  sdc          23 of 23 items passed, 15872 s
   PASS  routing      5 of 5 items passed, 17032 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       278 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS taniwha_dte: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The constraint audits started at 19:19 in both modes and ended at 22:32
(``func``) and 22:38 (``shift``), 3 h 13 min and 3 h 19 min. They waited for
the parasitics, which were ready 59 minutes into the run (83 minutes on
layout N). The routing check reported last, 4 h 44 min into the run.

Figures
-------

The figures come from the run's report. Timing is sign-off's, with
extracted parasitics, 5% OCV and the modes' uncertainties.

.. list-table::
   :header-rows: 1

   * - figure
     - layout N (whole run of 2026-12-25)
     - layout P1 (this run)
   * - setup at SS, ``func``
     - +16.0 ps
     - +16.8 ps
   * - setup at TT and FF, ``func``
     -
     - +124.2 ps, +168.8 ps
   * - setup at SS, ``shift``
     - +4,852.6 ps
     - +4,865.9 ps
   * - hold at FF, TT and SS (both modes)
     - +7.7 ps at FF
     - +4.3 ps, +11.8 ps, +24.1 ps
   * - clock skew and clock slew, as the report gives them
     -
     - 43.7 ps, 46.4 ps
   * - port skew
     -
     - 24.1 ps
   * - power at TT, the workload's activity
     - 266.1 mW
     - 271.2 mW (cells 163.2 mW, of which the clock 15.6 mW, and 36 SRAMs at 3 mW)
   * - worst drop on VDD and VSS
     - 15.0 mV, 13.5 mV
     - 14.5 mV (2.07%), 15.0 mV (2.15%)
   * - cell area, utilization
     - 30,061 um2
     - 32,128 um2, 64.4%
   * - placed cells, synthesized cells, registers
     - 136,258 synthesized
     - 182,989, 145,751, 47,291
   * - wire length, vias
     - 2.109 m
     - 2.227 m, 2,366,192
   * - timed endpoints, exceptions, excepted endpoints
     - 185,575, 10, 178
     - 197,685, 10, 178
   * - router markers, DRC errors
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     -
     - 99.7%, 99.1%
   * - mutants, all and control
     -
     - 26 of 30 (86.7%), 18 of 20 (90.0%)
   * - throughput, bench cycles of the workload
     - 74.85 GB/s, 3,427
     - 74.85 GB/s, 3,427

``--record`` wrote 278 figures to runs/signoff.csv, in place of layout N's
20. They include the rate of each of the bench's 263 measured operations, so
later runs compare each rate with this one.

Rates
-----

Every rate goal passed (``goals`` 9 of 9). The rates run's figures are 8.000
elements a cycle for operations 1 and 3 (fp64 blocks of 9 and 12 at a gap of
31 words, goal 7.9), 1.018 for operations 4 to 6 (vectors of structs), and
7.481 to 8.127 for the vector operations of the sweep. The lowest are
operations 64 to 66 (7.481) and operation 196 (7.579).

Own checks
----------

::

    ok:   utilization 61.8% (cells 30174 um2, SRAMs 25281 um2, core 89785 um2)
    ok:   utilization 64.4% after the tree and repairs (cells 32523 um2, SRAMs 25281 um2, core 89785 um2)
    ok:   SLVT cells 19630 of 182383 (10.8%)
    ok:   slow core_clk: 47236 sinks, latency 306.9 to 354.5 ps, skew 47.6 ps, SRAMs 306.9 to 339.9 ps, earliest SRAM +0.0 ps from the earliest flop
    ok:   fast core_clk: 47236 sinks, latency 205.1 to 238.8 ps, skew 33.7 ps, SRAMs 209.4 to 233.7 ps, earliest SRAM +4.4 ps from the earliest flop
    clock check: passed
    SCAN PASS

``make four-state`` passed, and ``make signoff`` ended with no failed step.

Not checked
-----------

- The commits merged after this run change the bench, scripts and documents,
  not the RTL, the constraints or the flow. The rates set gained the block
  queue span check. Its ``bench``, ``coverage`` and ``mutants`` checks passed
  on ``06d4deb`` (27 of 30 and 19 of 20). Its two new operations will not
  match this run's recorded rates by number in the next whole run.
- The drc check ran on 190 of the die's 950 windows, as it draws them.
- The flow's time without other runs beside it (10 min 17 s) is not the CI's,
  where the tests run beside the flow.

Gate-level bench with the span check
------------------------------------

On 2026-12-26, ``signoff run --only gatesim -j 3`` ran the bench of commit
``354c360``, with the span check, on this run's synthesized and final
netlists, in a worktree whose build folder was this run's. It passed 24 of 24
in 19,036 s beside the CI rehearsals and layout Q's checks. Each netlist's
rates run printed 265 operations with no failure, so the span pair passes on
both.
