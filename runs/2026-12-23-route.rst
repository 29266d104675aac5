Clock tree and routing, 2026-12-23
==================================

We took the placed database of the placement run (worst setup slack -39 ps
at SS) through ``make cts``, ``make grt``, ``make route``, ``make final`` and
``make gds`` on eight threads, in a build folder of our own while the flow's one
was being placed again. Each stage took one to three minutes, detailed routing
under one. Setup is reported at SS and hold at FF, with both corners loaded in
every stage after placement. The settings were chosen over six runs on that
placement. The kept settings were then run again from a new placement of the
current netlist, whose placement met setup (+3.2 ps), and that layout is the
one in the tables below unless a row names the earlier placement.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - hold buffers added
     - notes
   * - clock tree, after repair
     - -40.2, -1,484
     - -14.4
     - 34,550
     - 63.8% of the core
   * - global route, after repair
     - -26.7, -531
     - +7.1
     - 20,202, then 3,816 for shift mode
     - 65% of the core
   * - detailed route
     -
     -
     -
     - 76 router markers

Clock tree
----------

The tree builder starts from the south pin at the die's centre line and uses
SLVT buffers (BUFx4 to BUFx16f), with the clock wires estimated as M5 and a
skew limit that includes a reserve for routing. It put 2,899 buffers on
``core_clk``, nine levels deep at most, and 23 on ``mgmt_clk``. On the current
netlist the routed tree passes the clock check at both corners:

.. code-block:: text

   ok:   slow core_clk: 44975 sinks, latency 285.2 to 339.3 ps, skew 54.1 ps,
         SRAMs 298.4 to 320.5 ps, earliest SRAM +13.1 ps from the earliest flop
   ok:   fast core_clk: 44975 sinks, latency 186.9 to 227.0 ps, skew 40.2 ps
   ok:   slow mgmt_clk: 93 sinks, latency 84.9 to 92.3 ps, skew 7.4 ps

We first held the SRAM clock pins back from the tree and hung each on the
nearest ungated leaf afterwards, as planned. The bank registers beside the
SRAMs are all behind clock gates, so the nearest ungated leaf lay up to 100 um
away, eight SRAMs shared one leaf, and the SRAMs were clocked 400 ps after the
flops. With the SRAM pins left on ``core_clk``, the tree builder placed them
among the flops instead (285.8 to 322.5 ps against 296.6 to 325.4 ps at SS),
so we kept them on the tree as ordinary sinks.

The planned trunk up the middle channel and the four hand-placed taps were not
built. The tree builder stays within the insertion limit without them, and
the skew that limits us comes from a few leaves, not from the trunk.

Skew limit
----------

Routing adds 20 to 27 ps to the skew that the placement estimate shows, so
the tree's own skew decides whether the routed layout keeps to 60 ps. A
tighter limit also takes away the skew that the tree builder otherwise spends
on late paths, and setup then fails widely. These runs are on the earlier
placement.

.. list-table::
   :header-rows: 1

   * - tree limit
     - skew at the tree (ps)
     - setup at global route, WNS and TNS (ps)
     - routed insertion, SS (ps)
     - routed skew, SS (ps)
   * - 50, with skew on purpose up to 30
     - 48.4
     - -1.4, -3
     - 350.7
     - 70.8
   * - 40
     - 40.0
     - -10.1, -61
     - 346.9
     - 66.0
   * - 30
     - 35.1
     - -10.1, -74
     - 346.4
     - 59.2
   * - 29
     - 26.2
     - -62.7, -6,065
     - 350.8
     - 40.0
   * - 30, with the shift-mode hold repair (kept)
     - 35.1
     - -10.1, -74
     - 348.9
     - 62.2
   * - 30, kept, current netlist
     - 33.8
     - -26.7, -531
     - 339.3
     - 54.1

We kept the limit of 30 ps. On the earlier placement the routed skew then
lay within 3 ps of the 60 ps limit on either side, and on the current netlist
it is 54.1 ps. In the routed run with a limit of 40 ps, 99% of the sinks lay
between 297 and 328 ps at SS, and the skew came from a dozen late flops behind
the request gates of single banks and two walker head registers. Insertion is
339 ps at SS, 9 ps over the 330 ps target and within the 380 ps limit. The
SRAMs land within the flops' range, the earliest 13 ps after the earliest
flop at SS and 4 ps after it at FF.

Hold and the shift mode
-----------------------

Hold repair at the fast corner with a 5 ps margin added 34,550 buffers after
the tree and 20,202 more at global route, and cell area rose from 60.5% to 65%
of the core. The first repair stops at its buffer cap, so hold still misses
after the tree and is closed at global route. Nine in ten of the ends that missed hold after the tree were scan
inputs, where a flop's output reaches the next flop's SI through a short wire
against the SI hold time and 8 ps of uncertainty. A margin of 10 ps reached
the repair's buffer cap with ends still failing.

The first sign-off run, on the earlier placement, failed hold in shift mode on the bridge's held words,
46 ends by up to 152 ps at SS. In shift mode both clocks come in phase from
the tester, and the ``mgmt_clk`` tree (about 100 ps) is 200 ps shorter than the
``core_clk`` tree, while the functional constraints exclude these crossings
from hold. After the repairs at global route, the flow now adds the shift
mode's constraints as scenes of their own and mends the ends that miss there
(3,816 buffers, with no margin, since the scan paths already meet the
functional one). Setup in shift mode stays out of the repairs, because its
reset paths cannot be met (see below).

Global route
------------

The platform's layer adjustment of 25% leaves 246 gcell edges over the
adjusted capacity (about 600 on the earlier placement), all with free tracks,
and no edge short of tracks. They lie at the corridor ends of the SRAM
channels, over the pin edges of the SRAMs.

.. code-block:: text

   [INFO GRT-9010] 314 gcell edges exceed the adjusted capacity by 315 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (172.1, 239.4) (174.4, 241.7) um: 112% of what detailed
   routing can fill; 1.6% of the die is above 100%.

On the earlier placement, lowering the adjustment of M6 and M7 to 15% and then
8% cut the count to 178 and 23 edges, but the tightest area rose to 116% and
122% of what the router can fill, and spreading cells before the route changed
nothing. We kept the platform's adjustment. The detailed route then closed everywhere but at the
SRAM corners.

Detailed route
--------------

The router left 76 markers, all on M4 where SRAMs abut, in every run:

.. code-block:: text

   Violations left: 52 Metal Spacing on M4, 16 Corner Spacing on M4, 8 Short on M4.

The SRAMs of a column are stacked with no gap. The lowest signal pin of the
upper SRAM (``rd_out[0]``, 0.048 um above its edge) then lies 0.048 um from
the VSS strap along the top edge of the lower SRAM. That strap is 0.096 um
wide, so the wide-metal rule asks for 0.072 um, and every wire on the pin
breaks it. On the east columns the router shorts four of these wires to VSS
instead. The 16 corner markers lie between the SRAMs of neighbouring pairs,
whose backs meet 0.02 um apart. Neither via-in-pin access, wires off the
tracks nor M5 to M7 for the nets at fault moved a marker. The cure belongs to
the floorplan: a gap of one M4 pitch (0.048 um) between stacked SRAMs, and at
least 0.04 um between the backs of neighbouring pairs.

Final database
--------------

The final stage writes the database, DEF and netlist, and then stops in the
extraction of its timing report on the four shorts (RCX-0577), so ``make
final`` fails until the floorplan is mended. The GDS was merged from that DEF
by the stock flow. The clock check extracts with a timing-only option, which
warns on the shorts.

Sign-off timing
---------------

We ran the sign-off's slack, electrical and clocks checks on the routed DEF of
the current netlist, from a copy of the sign-off configuration whose file
paths point at our build folder. Functional mode meets setup and hold at every
corner: the worst setup slack is +5.7 ps at SS and the worst hold slack +0.7 ps
at FF. Shift-mode hold now passes too. What fails lies outside the layout's
reach or in the scan controls:

.. code-block:: text

   fail output_setup/shift/SS: -1.9675 ns (at least 0), core_rst_n to rx_tready; 5 of 630 endpoints miss
   fail setup/shift/SS: -0.2137 ns (at least 0), core_rst_n to u_result_buffer.stored[4]$_DFF_P_/D; 67 of 92332 endpoints miss
   fail slew/func/SS: 57 pins over; worst u_result_buffer.g_entry[18].u_gate.u_icg/SE 0.3712 ns (at most 0.32)

- In shift mode the reset ports reach ``rx_tready`` through the synchronizer
  bypass. Their bound of 855 ps less the output's 2 ns budget leaves a negative
  time, so no layout meets it. The constraints must give these outputs a
  budget under the bound, or exempt them.
- The same bypass reaches the result buffer's registers (67 ends, up to
  214 ps over). The repairs see the functional mode alone, where these paths
  end at the synchronizers.
- The test enables of 57 clock gates in the result buffer, on ``scan_mode``,
  see a 371 ps slew. The net is held constant in both modes, which likely
  keeps the repairs off it, so it needs a buffer tree of its own, as
  ``scan_en`` has. We did not trace it further.

Not checked
-----------

Static drop (see the power plan), the design-rule deck, and antennas beyond
the router's own check, which found none (ASAP7 has no antenna rules). The
sign-off's clocks check had not finished when this record was written.

Gap between stacked SRAMs
-------------------------

We then opened one M4 pitch (0.048 um) between stacked SRAMs and 0.04 um
between pair backs in the floorplan geometry, and ran the flow again from
synthesis to GDS on eight threads. The detailed route ended with no marker,
and the final stage, which had stopped on the four shorts, wrote its
database, netlist, parasitics and GDS.

.. code-block:: text

   Number of violations = 13.
   Number of violations = 4.
   Windows of 10 pitches: 0 markers left

.. list-table::
   :header-rows: 1

   * - figure
     - stacked SRAMs abutting
     - one M4 pitch apart
   * - router markers
     - 76
     - 0
   * - final stage
     - stops in extraction
     - completes, GDS written

Sign-off's timing checks (slack, electrical, clocks) were run on the layout
before this change only: functional setup +5.7 ps at SS and hold +0.7 ps at
FF; shift mode fails on the reset bypass path into ``rx_tready`` and 67
result-buffer registers, and 57 clock-gate test-enable pins on ``scan_mode``
exceed the slew limit (371 ps against 320). The whole sign-off run has not
been made on the routed layout yet.
