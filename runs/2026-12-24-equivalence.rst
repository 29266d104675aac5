Equivalence without unknown values, 2026-12-24
==============================================

The equivalence runs of 2026-12-23 passed only with unknown values of the RTL
taken as don't-care. We removed the cause from the RTL and proved the
synthesized netlist equal to it again, this time demanding exact agreement,
and then a placed netlist of the changed RTL. Every run used three threads
(``make equiv-synth EQUIV_THREADS=3 THREADS=3``, then ``make equiv`` with the
same settings).

Cause and fix
-------------

Two reads of the receive aligner took a 4-bit ring pointer into an array of
12 entries: the last flag of the head entry and the head beat record. The
pointers never pass entry 11, but the RTL gives an unknown value for 12 to
15, which synthesis may replace by any value. The reference writer flagged
exactly these two reads and no other in the RTL. A search of every RTL file
for reads and part-selects with a variable index found every other one in
range by construction. Most index an array of 2^n entries (walker stack,
field and prefetch queues, block queue, next-unit and pack-limit selects) or
use a loop variable or a decoded compare. The aligner's spill index, 64 less
a 6-bit fill count, reads bits 1 to 64 of a 65-bit vector.

Each of the two reads now compares its pointer with every entry and gives 0
past the last one (commit ``a8e9e73``). The reason is recorded in the
specification (RTL freeze). The equivalence job no longer takes unknown RTL
values as don't-care (commit ``c7f84f2``), so the checker holds the netlist to
the RTL for every value.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - unknown values of the RTL
     - result
     - time
   * - synthesized netlist, 2026-12-23
     - frozen RTL
     - don't-care
     - equivalent
     - 50 s
   * - reference of the frozen RTL
     - frozen RTL
     -
     - two reads past an array's end reported
     - 1 s
   * - reference of the changed RTL
     - commit ``a8e9e73``
     -
     - nothing reported
     - 1 s
   * - synthesized netlist
     - commit ``a8e9e73``
     - must match
     - equivalent
     - 1 min 51 s (check), 4 min 28 s (target)
   * - placed netlist, new placement at three threads
     - commit ``a8e9e73``
     - must match
     - equivalent
     - 2 min 6 s (check), 7 min 4 s (target)

The first target's time includes the flow's synthesis, the second synthesis
for the hints and the byte comparison of the two netlists, which found them
equal, and the second's the floorplan and placement. The check of the
synthesized netlist compared 630 output bits and the pins of the 36 SRAMs,
with 45,337 register bits in the RTL against 45,238 flops in the netlist, and
peaked at 3.0 GB. The placed netlist, without the scan outputs, gave 614
output bits and 45,240 flops and lockup latches, and peaked at 3.1 GB. A
placement at three threads is not the flow's six-thread layout, so it served
the comparison alone.

The assumptions that the pass states are those of 2026-12-23 less the
don't-care: ``scan_en`` and ``scan_mode`` held at 0, the RTL powering up in
whatever state suits the netlist, and no check of glitches on clocks and
resets, because two clocks are listed. The tool's own lines are in the tool
layer's log excerpts.

The planted fault (``make equiv-fails``), the ``reg_ack`` output buffer made
an inverter in a copy of the new placed netlist, was found not equivalent
after 12 min of checking, as the target requires, where it took 5 min 4 s on
2026-12-23. The checker could not build a trace from power-up and named 91
points that differ, ``reg_ack`` among them.

``make test`` and ``make four-state`` pass on the changed RTL.

Not run
-------

- The final netlist. Layout J comes from the frozen RTL, and no routed
  layout of the changed RTL has been built. ``make equiv-final`` in CI runs
  on the layout that CI rebuilds.
- Sign-off's checks of the netlists (``gatesim``, ``rtl``, ``structure``) on
  the changed RTL. Of sign-off, only the bench, coverage and mutant checks
  ran on it, and passed (Taniwha-DTE verification, Mutants).
