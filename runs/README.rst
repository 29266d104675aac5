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
