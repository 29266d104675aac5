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
   * - layout C, 2026-12-24, commit d1a305b (kept)
     - detailed route, GDS, whole sign-off run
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
