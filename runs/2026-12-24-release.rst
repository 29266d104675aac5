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
     - @@SIGNOFF_TIME@@
     - @@SIGNOFF_RESULT@@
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

@@SIGNOFF_LINES@@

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

@@CLOCKS_NOTE@@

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
