Layout Q: M5 straps at half the pitch
=====================================

On layout P1 the drop at the power plan's default-activity bound is 24.5 mV
on VDD and 26.8 mV on VSS, over the 21 mV limit, and 9.4 mV of it lies in the
M1 and M2 rails of one row of packer cells between two via stacks 5.4 um
apart (run record Cause of the drop at the default-activity bound). Layout Q
puts an M5 strap of each net every 2.7 um in place of every 5.4 um, with the
same width (0.12 um, the kit's next width below is 0.024 um), so every rail
reaches a via stack within 1.35 um. Nothing else changes. A first try with
straps of 0.072 um stopped in the grid step, because the kit allows M5 only
0.024, 0.12, 0.216 um and so on.

The flow ran from an empty build folder at eight threads (7 min 24 s), on a
branch ``layout-q`` of commit ``6a1a579``. The checks below ran on its final layout, the
sign-off checks as ``signoff run --only`` runs of their own beside a gate-level
simulation of layout P1.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - layout P1
     - layout Q
     - check
   * - drop at the default-activity bound, VDD
     - 24.5 mV (3.50%)
     - 16.0 mV (2.29%)
     - ``make ir-bound``
   * - drop at the default-activity bound, VSS
     - 26.8 mV (3.82%)
     - 15.0 mV (2.14%)
     - ``make ir-bound``
   * - logic power at the bound
     - 349.5 mW
     - 340.7 mW
     - ``make ir-bound``
   * - setup, func at SS
     - +16.8 ps
     - +19.1 ps
     - sign-off ``slack``
   * - setup at TT and FF
     - +124.2, +168.8 ps
     - +115.8, +164.5 ps
     - sign-off ``slack``
   * - setup, shift at SS
     - +4,865.9 ps
     - +4,867.8 ps
     - sign-off ``slack``
   * - hold at FF, TT, SS, both modes
     - +4.3, +11.8, +24.1 ps
     - +6.8, +15.4, +26.5 ps
     - sign-off ``slack``
   * - electrical
     - 13 of 13
     - 13 of 13
     - sign-off ``electrical``
   * - clock at SS (latest, skew)
     - 354.5 ps, 47.6 ps
     - 337.3 ps, 45.1 ps
     - ``make check-clock-final``
   * - clock at FF (latest, skew)
     - 238.8 ps, 33.7 ps
     - 226.4 ps, 34.4 ps
     - ``make check-clock-final``
   * - final utilization
     - 64.4%
     - 64.3%
     - ``make check-final``
   * - SLVT share
     - 10.8% of 182,383
     - 11.3% of 181,975
     - ``make check-final``
   * - hold cells
     - 11,557
     - 11,825
     - final netlist
   * - walker's worst end at placement
     - +1.2 ps
     - +22.8 ps (``res_credit[3]``)
     - ``make walker-ends``
   * - router markers
     - 0
     - 0 (flow); routing 5 of 5
     - flow, sign-off ``routing``
   * - grid, LVS, DRC
     - pass
     - grid 7 of 7, LVS 7 of 7, DRC 3 of 3 (258 rules of the kit's deck)
     - sign-off ``grid``, ``lvs``, ``drc``
   * - own checks on the final layout
     - pass
     - scan shift (16 chains, 47,291 flops, SCAN PASS), four-state, equivalence of the synthesized and final netlists (EQUIVALENT)
     - ``make scan-shift``, ``make four-state``, ``make equiv-final``
   * - drop at the full-rate workload, VDD and VSS
     - 14.5 mV (2.07%), 15.0 mV (2.15%)
     - 10.5 mV (1.49%), 11.1 mV (1.58%)
     - sign-off ``ir``

The worst pins at the bound are still in the same band west of the first
SRAM column, now ``u_packer._15223_`` (VDD) and rebuffer16874 (VSS), 13.6 and
18.9 um from the nearest feed point. The mean drop fell from 7.7 to 6.1 mV.

The placement differs from P1's, since the M2 to M5 via stacks block M3 and
M4 at twice as many places. Setup, hold and the clock moved by a few
picoseconds, within the spread that earlier placements of one RTL showed, and
the walker's margin at placement is not met on Q either.

Not run
-------

- The whole sign-off run (about 4 h 45 min), so layout Q is not signed off
  and stays on its branch. In particular sign-off's constraint audits, its
  equivalence and gate-level bench were not run.
- The hand-off views of layout Q.
