Taniwha-DTE power plan
======================

The block has one supply, VDD and VSS at 0.70 V at the typical corner, fed from
the chip grid onto the block's M9 straps. The static drop on each net must stay
within 3% of the supply, 21 mV, at full rate. This note sizes the straps and
the pitch of the feed points for that limit and gives the feed points that the
drop check uses.

Current
-------

We take the power at the typical corner from the flow's estimate after global
routing, which runs the registers at 855 ps with the timer's default activity.
The logic drew 272 mW at the slow corner (0.63 V) and 422 mW at the fast
corner (0.77 V). Scaled by the square of the supply, both give about 340 mW at
0.70 V. Each SRAM is counted at 3 mW, its figure at full rate.

.. list-table::
   :header-rows: 1

   * - load
     - power (mW)
     - current (mA)
     - area (um2)
     - density (uA/um2)
   * - logic
     - 340
     - 486
     - 64,504
     - 7.5
   * - 36 SRAMs
     - 108
     - 154
     - 25,281
     - 6.1
   * - block
     - 448
     - 640
     - 89,785
     - 7.1

The logic area is the core less the SRAMs. We size every layer for the logic's
7.5 uA/um2 and the M8 and M9 mesh for the block's mean of 7.1 uA/um2.

Resistances
-----------

The drop check uses the sheet resistances below. The kit gives none for M8 and
M9, so they take M7's value.

.. list-table::
   :header-rows: 1

   * - layer
     - ohm per square
     - via below
     - ohm per cut
   * - M1
     - 1.268
     -
     -
   * - M2
     - 0.832
     - V1
     - 17.2
   * - M3
     - 0.654
     - V2
     - 17.2
   * - M4
     - 0.487
     - V3
     - 17.2
   * - M5
     - 0.463
     - V4
     - 11.8
   * - M6
     - 0.380
     - V5
     - 11.8
   * - M7
     - 0.401
     - V6
     - 8.2
   * - M8
     - 0.401
     - V7
     - 8.2
   * - M9
     - 0.401
     - V8
     - 6.3

Each stage of the grid collects the current of a band and carries it to the
straps above, which feed it from both ends. A strap of resistance r per um
that collects i per um over a span L between its feeds drops i r L^2 / 8 at
its middle.

Drop by stage
-------------

Straps of each net repeat at the pitch given, and VDD and VSS straps lie side
by side. The band that a strap serves is the pitch of that net's straps.

.. list-table::
   :header-rows: 1

   * - stage
     - width (um)
     - band (um)
     - span (um)
     - drop (mV)
   * - M1 and M2 rails, in parallel
     - 0.018
     - 0.54
     - 2.7 (M5)
     - 0.1
   * - vias M2 to M5, one cut each
     -
     -
     -
     - 0.5
   * - M5 straps
     - 0.12
     - 2.7
     - 5.4 (M6)
     - 0.3
   * - vias M5 to M6, two cuts
     -
     -
     -
     - 0.7
   * - M6 straps
     - 0.288
     - 5.4
     - 10.8 (M7)
     - 0.8
   * - vias M6 to M7, 14 cuts at each of twice the crossings
     -
     -
     -
     - 0.3
   * - M7 straps, two for each net in every 21.6 um column
     - 0.544
     - 10.8
     - 21.6 (M8)
     - 3.5
   * - vias M7 to M8, M8 to M9
     -
     -
     -
     - 0.3
   * - M8 and M9 mesh to the feed points
     - 1.6
     - 21.6
     - 43.2 (feed points)
     - 5.3
   * - total
     -
     -
     -
     - 11.8 (1.7%)

The M7 straps carry the current of a whole 21.6 um cell down the length of
that cell, so they set the largest share after the mesh. One strap of 0.544 um
in each column would drop 7.0 mV, the mesh above it 6.7 mV, and the total
would come to 20.7 mV (2.96%), which leaves no room for an error in the power
estimate. Each column therefore holds twice that metal: the kit allows M7 no
wider than 0.64 um (rule M7.W.2), so it is drawn as two straps of 0.544 um for
each net, one every 10.8 um, and not as one strap of 1.088 um. The second
strap also halves the span of the M6 straps between M7 vias, which takes M6
from 3.1 to 0.8 mV. The M7 metal costs 10% of the M7 tracks. M5 and M6 keep
the widths of the placed grid.

Feed points
-----------

Every M9 strap of a net gets feed points, so the M8 straps carry little
current across the block and each M9 strap, with the M7 strap under it,
carries its own column. Along a strap the feed points sit on crossings with
M8 straps of the same net, so their pitch is a multiple of 21.6 um. One M8
node of 3.3 mA lies between two feed points at a pitch of 43.2 um, and the
current reaches it through 21.6 um of M9 and M7 in parallel (0.149 ohm/um),
a drop of 5.3 mV. At 64.8 um the two nodes between the feed points drop
10.7 mV and the total reaches 21.2 mV, over the limit. The feed-point pitch is
therefore 43.2 um along each strap and 21.6 um across the straps.

Feed points at every crossing (21.6 um both ways) would take the mesh term to
nothing, but the drop check would then mostly measure the grid's lower layers
and not the chip grid that the block will sit under.

Feed points for the drop check
------------------------------

The feed points below lie on the M9 straps of the placed grid, on their
crossings with the M8 straps of the same net, including the first and last
crossings at the block's edges. Each net has 108 points, every x paired with
every y.

.. list-table::
   :header-rows: 1

   * - net
     - x (um), on every M9 strap of the net
     - y (um), on every second M8 strap of the net
   * - VDD
     - 7.76 + 21.6 i, for i = 0 to 11 (7.76 to 245.36)
     - 7.76 + 43.2 j, for j = 0 to 8 (7.76 to 353.36)
   * - VSS
     - 5.16 + 21.6 i, for i = 0 to 11 (5.16 to 242.76)
     - 5.16 + 43.2 j, for j = 0 to 8 (5.16 to 350.76)

The sign-off configuration lists all of them under ``[power]`` as
``sources.VDD`` and ``sources.VSS``, each point as ``["M9", x, y]``. The lists
begin as follows.

.. code-block:: toml

   [power]
   sources.VDD = [["M9", 7.76, 7.76], ["M9", 7.76, 50.96], ["M9", 7.76, 94.16]]
   sources.VSS = [["M9", 5.16, 5.16], ["M9", 5.16, 48.36], ["M9", 5.16, 91.56]]

Results
-------

The whole sign-off runs of 2026-12-24 on layout J (two M7 straps for each net
and column) and on layout N (the final layout, from a clean clone of commit
``ead2083``) took the power of the workload run on the final netlist at the
typical corner and fed each net at the points above. The workload is the
sustained full-rate run. Block power was 265 mW on layout J and 266 mW on
layout N. The whole sign-off run of 2026-12-26 on layout R (commit
``c169ea5``, M5 straps every 2.7 um) read 275 mW.

.. list-table::
   :header-rows: 1

   * - net
     - layout
     - activity
     - block power (mW)
     - worst drop (mV)
     - worst drop (% of 0.70 V)
     - mean drop (mV)
   * - VDD
     - J
     - workload
     - 265
     - 14.2
     - 2.03
     - 2.6
   * - VSS
     - J
     - workload
     - 265
     - 13.7
     - 1.96
     - 2.2
   * - VDD
     - N
     - workload
     - 266
     - 15.0
     - 2.14
     - 2.6
   * - VSS
     - N
     - workload
     - 266
     - 13.5
     - 1.93
     - 2.2
   * - VDD
     - R
     - workload
     - 275
     - 11.0
     - 1.57
     - 2.5
   * - VSS
     - R
     - workload
     - 275
     - 10.5
     - 1.51
     - 2.1
   * - VDD
     - R
     - default
     - 450.7
     - 17.0
     - 2.43
     - 6.2
   * - VSS
     - R
     - default
     - 450.7
     - 17.0
     - 2.43
     - 6.1

The workload rows lie within the 21 mV limit. On layout J, VDD's 14.2 mV is 0.7 mV over the plan's
13.5 mV, which treats the rails as uniformly loaded, while the worst points
sit among dense clusters of flops and clock buffers. An earlier layout with one 1.088 um M7 strap for
each net and column, which broke the kit's maximum M7 width of 0.64 um (rule
M7.W.2), read 13.4 mV and 13.9 mV in an earlier run that day.

The default-activity rows come from ``make ir-bound`` on layout R, the final
layout of commit ``c169ea5`` (run record Whole sign-off of layout R). They
check the bound that the plan sizes for. No activity is set, so the timer
toggles each input 0.1 times a clock period at a duty of 0.5, and the logic
draws 342.7 mW at TT on the final parasitics. The 36 SRAMs are given 3 mW
each in place of their Liberty's 3.3 mW. Each net is fed at its 108 points
above.

Both nets are within the limit, at 17.0 mV each. The worst pins lie in the
middle band between the SRAM rows, at x = 70.9 um and y = 153 um by the west
edge of the first SRAM column, on a repair buffer 15.8 um (VDD) and 18.1 um
(VSS) from the nearest feed point. The cells within a 10 um square there draw
16.5 uW/um2, three times the logic's mean of 5.3 uW/um2. The mean drop is the
analysis's own average, which need not be taken over the same points as
sign-off's. The analysis takes 0.336 and 0.356 ohm per square for M8 and M9,
the flow's values, where the resistance table above gives 0.401. With the M5
straps every 5.4 um (layout P1) the same check read 24.5 mV on VDD and
26.8 mV on VSS, 9.4 mV of it in the M1 and M2 rails of one row of packer cells
between two via stacks (run record Cause of the drop at the default-activity
bound), which is why the straps now come every 2.7 um.

Open points
-----------

- The open OpenROAD cross-check of the drop at the bound was run on layout
  P1 only, not on layout R.
- The estimate treats the rails as uniformly loaded. Dense clusters drop more
  locally, which only the drop check shows.
