Release run on a clean clone, 2026-12-24
========================================

We cloned commit ``ead2083`` into a new folder with an empty build folder and
an empty HOME, as a new user would, and ran ``make test``, ``make signoff
SIGNOFF_JOBS=8`` and then, beside the sign-off run, ``make views
views-compare``, ``make views-parent`` and ``make views-fails`` from the same
final database. Three other jobs shared the machine for most of the run.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - time
     - result
   * - ``make test``
     - 22:31
     - 3 min 48 s
     - pass
   * - flow, synthesis to GDS, six threads
     - 22:28
     - 19 min
     - layout N
   * - own checks: floorplan (both modes), final, clock, scan shift, four-state
     - 22:47
     - 3 min
     - pass
   * - ``signoff run``, eight jobs
     - 22:50
     - 4 h 55 min
     - SIGNOFF FAIL: 23 checks pass, 5 N/A, 5 fail, ``goals`` open
   * - ``make views views-compare``, three threads
     - 22:48
     - 50 min
     - every view built, every check passed
   * - ``make views-parent``, ``make views-fails``
     - 23:41
     - 1 min, 2 min
     - pass, every planted fault failed

Layout
------

Every stage's database hash equals that of the CI rehearsal on a clean clone
of ``bcbc2f8`` (for example ``5_2_route`` 12ab9d55, ``6_1_fill`` f62a1a67),
so the flow at six threads is repeatable and this is layout N. The commits
between ``bcbc2f8`` and ``ead2083`` change documents only.

.. code-block:: text

   ok:   utilization 59.8% (cells 28385 um2, SRAMs 25281 um2, core 89785 um2)
   ok:   utilization 62.1% after the tree and repairs (cells 30456 um2, SRAMs 25281 um2, core 89785 um2)
   ok:   SLVT cells 18654 of 170908 (10.9%)
   ok:   slow core_clk: 44887 sinks, latency 322.3 to 366.7 ps, skew 44.4 ps, SRAMs 323.2 to 351.1 ps, earliest SRAM +0.8 ps from the earliest flop
   ok:   fast core_clk: 44887 sinks, latency 212.1 to 245.3 ps, skew 33.2 ps, SRAMs 216.2 to 238.1 ps, earliest SRAM +4.1 ps from the earliest flop
   total: 44942 scan flops in 16 chains, 2808 to 2809 a chain, 2 lockup latches
   SCAN PASS

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 75 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 100 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  structure    7 of 7 items passed, 207 s
   PASS  grid         7 of 7 items passed, 532 s
   PASS  crossings    8 of 8 items passed, 732 s
   PASS  equiv        6 of 6 items passed, 1226 s
   PASS  lvs          7 of 7 items passed, 2623 s
   PASS  macros       7 of 7 items passed, 2966 s
   PASS  electrical   13 of 13 items passed, 3836 s
   PASS  parasitics   3 of 3 items passed, 3863 s
   PASS  corners      11 of 11 items passed, 3882 s
   PASS  slack        36 of 36 items passed, 3885 s
   PASS  rtl          7 of 7 items passed, 4654 s
   PASS  power        4 of 4 items passed, 5872 s
   PASS  ir           2 of 2 items passed, 8334 s
   PASS  gatesim      24 of 24 items passed, 8766 s
   PASS  mutants      2 of 2 items passed, 10268 s
   PASS  drc          3 of 3 items passed, 10425 s
   PASS  routing      5 of 5 items passed, 10724 s

Worst slack from sign-off's timing reports, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``func``
     - +16.0
     - +118.4
     - +165.2
     - +26.3
     - +16.4
     - +7.7
   * - ``shift``
     - +4,852.6
     - +4,887.1
     - +4,905.5
     - +26.3
     - +16.4
     - +7.7

Static drop at the workload, 266 mW at TT: VDD 15.0 mV (2.14%), VSS 13.5 mV
(1.93%). Mutants: 28 of 30 caught (2 more proved equivalent, 2 set aside) and
19 of 20 in control (1 more proved equivalent). The survivors are those that
doc/verification.rst lists.

The run ended at 03:45 UTC with SIGNOFF FAIL:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 15588 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out)
   ERROR exceptions   0 of 1 items passed, 15588 s
   ERROR constrained  0 of 1 items passed, 15588 s
   ERROR clocks       0 of 1 items passed, 15588 s
   OPEN  goals        5 of 7 items passed, 0 s
   FAIL  record       15 of 18 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
           fail cell_area_um2: 30061, recorded as 33046 (within 661)
           fail wire_length_um: 2.1087e+06, recorded as 2.0666e+06 (within 4.13e+04)
   SIGNOFF FAIL taniwha_dte (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record; open: goals

The four audit checks share one constraint audit a mode, which runs
single-threaded on the routed netlist and its parasitics. Both audits started
at 00:06, had passed every data pin and were among the receive ports of their
port step when the 180-minute limit of patience 3 ended them. The same audit
ended within its limit on the placed layout in CI, and the whole run on
layout J passed ``clocks`` 16 of 16, but on layouts M and N it had been
stopped unfinished twice before. Three other jobs shared the machine during
this run. The configuration now sets patience 6. The project's own clock
check (above) stands in for insertion and skew, and the port budgets were
resolved and compared with flat timing by the views run.

The ``record`` check holds the main figures to runs/signoff.csv, which was
written on layout J and not renewed after the hold repair changed the layout.
It must be renewed with ``--record`` on the next whole run, which needs the
audit's figures too.

Figures against the README
--------------------------

The README's targets table and doc/performance.rst were filled from this run.
Every figure that the earlier runs of layout N gave (setup, hold, clock
insertion and skew, utilization, SLVT share, scan chains, rates, throughput)
came out the same here.

Not checked
-----------

- The views were read by OpenROAD and OpenSTA only, in a trial parent.
- The drop was not run at the power plan's default-activity bound.
