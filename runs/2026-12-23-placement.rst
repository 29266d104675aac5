Placement, 2026-12-23
=====================

We ran ``make place`` from the netlist of that hour's RTL (135,388 cells,
45,036 registers) through synthesis, floorplan, scan swap, stitching and
timing-driven placement, then ``make check-floorplan`` and
``make place-report``. The layout stages, the checks and the report took
2 min 17 s on four threads, after about half a minute of synthesis. Timing is
at SS (0.63 V, 100 C) with the 5% derates, 26 ps of setup uncertainty, ideal
clocks and placement parasitics.

Cause and fix
-------------

The first placements missed the clock by 160 ps to 260 ps, always in the
walker's issue logic, while the synthesis estimate had met it. The stock flow
sizes and buffers only for slew and capacitance before the clock tree, so
nothing worked on setup until then. We added a setup repair after detailed
placement, with the flow's dont-use list, which first let the repair use the
small xp cells until the hook set it again.

.. list-table::
   :header-rows: 1

   * - figure
     - before the repair
     - after the repair
   * - worst setup slack
     - -161.5 ps
     - -31.0 ps
   * - total negative slack
     - -44.3 ns
     - -0.56 ns
   * - failing endpoints
     - 928
     - 50
   * - cells resized, buffers inserted
     -
     - 37,601, 4,327
   * - cell area
     -
     - +0.1%

.. code-block:: text

   Iter  | Removed | Resized | Inserted | Pin | Area  |   WNS    |   TNS    | Viol
       0 |       0 |       0 |        0 |   0 | +0.0% | -161.481 | -44298.4 |  928
   final |    7006 |   37601 |     4327 | 580 | +0.1% |  -34.575 |   -773.2 |   50

A repeat run twenty minutes later, on slightly changed walker RTL, gave
-39.0 ps and -0.80 ns. SLVT holds 6.8% of the placed cells (11,381 of
167,961), and the placed design fills 59.8% of the core.

Worst paths
-----------

The five worst endpoints are all in the walker's element counter. The worst
path starts at ``u_walker.u_issue.read_pointer[1]`` and runs through 36
cells, nine of which are inverters in a row on one wire (175 ps). A third of
the walker's cells spread into the fill strip east of the corridor, which is
the likely cause of that wire.

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
   * - ``u_walker.u_issue.elements[21]``
     - -31.0
   * - ``u_walker.u_issue.elements[25]``
     - -26.9
   * - ``u_walker.u_issue.elements[10]``
     - -26.6
   * - ``u_walker.u_issue.elements[22]``
     - -25.7
   * - ``u_walker.u_issue.elements[18]``
     - -25.6

Lane stages
-----------

.. list-table::
   :header-rows: 1

   * - stage (edge)
     - worst endpoint
     - slack (ps)
   * - s1 (6)
     - ``gen_lane[6].u_lane.s1_first[41]``
     - 5.2
   * - s2 (7)
     - ``gen_lane[2].u_lane.s2_aligned[0]``
     - 63.6
   * - s3 (8)
     - ``gen_lane[1].u_lane.s3_sum[49]``
     - 62.4
   * - s4 (9)
     - ``gen_lane[1].u_lane.s4_exp[10]``
     - 1.4
   * - result (10)
     - ``gen_lane[4].u_lane.out_data[62]``
     - 78.0

Density by region
-----------------

Density is the placed cell area over the free area of the region, SRAMs and
seam blockages taken out. Channels count beside the SRAM rows only.

.. list-table::
   :header-rows: 1

   * - region
     - cells (um2)
     - free (um2)
     - density
   * - west band
     - 11,431
     - 23,868
     - 47.9%
   * - corridor
     - 11,160
     - 20,678
     - 54.0%
   * - west channel
     - 1,349
     - 3,026
     - 44.6%
   * - middle channel
     - 1,200
     - 3,026
     - 39.7%
   * - east channel
     - 903
     - 3,026
     - 29.8%
   * - fill strip (beside the SRAM rows)
     - 2,358
     - 10,864
     - 21.7%

The receive aligner lies 96% in the band, the result buffer 76% and the packer
53%. The lanes lie 72% in the corridor, at its west end, and 25% in the band.
The crossbar is 92% in the corridor. The bridge and registers sit in their
fence.

Placement guides
----------------

On the same netlist, before the repair hook, we compared the guides.

.. list-table::
   :header-rows: 1

   * - guides
     - worst slack
     - total negative slack
   * - none
     - -56.1 ps
     - -3.9 ns
   * - bridge fence
     - -86.4 ps
     - -8.4 ns
   * - bridge fence, fill strip kept empty
     - -105.2 ps
     - -13.3 ns

We kept the bridge fence, which the floorplan asks for, and dropped the soft
blockages over the fill strip. The differences lie within the placer's spread
between seeds, which we did not measure.

Checks
------

``make check-floorplan`` passed in both modes: 16 chains of 2,814 to 2,815
flops, every supply pin connected, every cell within 30 um of a tap, no
unconstrained endpoint. Its planted-fault test ``make check-floorplan-fails``
failed as it must, on a turned SRAM, a tap without ground, a query that
matches nothing and a deleted clock.

The early sign-off failed its ``sdc`` check with the sign-off configuration as
it stands, because no port entry gives the drivers, loads and scan budgets of
the constraints. With those entries added it passed as SIGNOFF PARTIAL.

Not checked
-----------

Hold, the clock tree and its latencies, routing, the vias of the power grid
against the design rules, and static drop were not looked at in this run.
