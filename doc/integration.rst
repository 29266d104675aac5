Integration notes
=================

Taniwha-DTE is delivered as one flat hard block, ``taniwha_dte``, and the NIC
holds four copies, one for each host port group. These notes give the parent
what it needs to place, clock, power and time the copies from the hand-off
views.

Layout R, commit ``c169ea5``, replaced layout P1 as the final layout. Unless
a row says otherwise, every figure below comes from the views run of
2026-12-26 on layout R (run record Hand-off views of layout R). The run was
made on a fresh clone of commit ``c169ea5``, with its scripts, from the final
database that ``make signoff`` in the clone had built from synthesis in an
empty build folder. Its standard-cell area is 32,792 um2, and with the SRAMs
it fills 64.7% of the core (``make check-final`` in the same clone). A figure
that this run did not produce names its own run, such as the views runs of
layout N (run record Hand-off views of layout N) and layout J (run record
Hand-off views, 2026-12-24). Figures that rest on the SRAM macro's abstract
views (its simulation model and its typical-only timing view) are marked as
estimates.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die, the block's outline
     - 248.832 x 371.520 um, origin at the south-west corner
   * - core
     - 244.512 x 367.200 um, 2.16 um inside the outline on every side
   * - orientation as delivered
     - R0
   * - signal layers
     - M2 to M7
   * - supply layers above the signals
     - M8 and M9

Every signal pin sits on the outline's edge, 0.084 um deep. The pin map below
is read from the abstract; the positions count along the edge from the south
(west and east edges) or from the west (south edge).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west
     - ``rx_*``
     - 579
     - M4 and M6 in turn
     - 186.924 to 368.220
   * - west
     - ``res_*``
     - 579
     - M4 and M6 in turn
     - 3.324 to 184.620
   * - east
     - ``fill_*``
     - 579
     - M4 and M6 in turn
     - 3.468 to 368.028
   * - south
     - ``reg_*``
     - 80
     - M5 and M7 in turn
     - 4.524 to 64.016
   * - south
     - ``mgmt_rst_n``
     - 1
     - M5
     - 64.764
   * - south
     - ``mgmt_clk``, ``core_clk``, ``core_rst_n``
     - 3
     - M5
     - 123.420, 124.428, 125.436
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - M5 and M7 in turn
     - 70.668 to 239.292

The stream pins stand 0.314 um apart on the west edge and 0.631 um apart on
the east edge, so pins on the same layer are 0.63 um and 1.26 um apart.

Every pin lies on a track of its layer, counted from the block's origin with
the kit's track offsets. The parent must place each copy with its origin on a
multiple of 0.192 um from its own track origin in both directions, the common
pitch of the M4 to M7 tracks, or the pins fall between the parent's tracks and
the router finds no way in. With R0 at (25.920, 24.192) a trial parent routed
15 ports on M4, M5, M6 and M7 to the block's pins with no router marker
(``make views-parent``). At (25.920, 24.300) the router found no access point
on layout R's abstract (``make views-fails``, run after the views). Mirrored
copies need origins of their own, which were not tried.

Clocks
------

Both clocks enter on M5 at the south edge, on the die's centre line. Inside,
each has its own tree. The parent drives each clock pin from its own tree and
must allow for the block's insertion delay, the time from the clock pin to the
block's registers.

The port budgets count from the mean clock arrival at the block's registers.
The neighbours' port registers must therefore be clocked at the arrival at the
block's clock pin plus the mean insertion below, at every corner. A parent
tree that balances the block's clock pin against the neighbours' registers
instead takes the whole insertion out of the hold margin of every input port
(see the input hold figures under Timing models).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean insertion (ps)
     - earliest to latest register (ps)
     - mean insertion on layout P1 (ps)
   * - ``core_clk``
     - SS
     - 307.0
     - 272.8 to 352.6
     - 292.8
   * - ``core_clk``
     - TT
     - 246.3
     - 219.0 to 281.0
     - 231.5
   * - ``core_clk``
     - FF
     - 215.2
     - 189.9 to 245.4
     - 199.5
   * - ``mgmt_clk``
     - SS
     - 74.6
     - 63.3 to 82.5
     - 71.5
   * - ``mgmt_clk``
     - TT
     - 61.5
     - 52.3 to 68.0
     - 58.7
   * - ``mgmt_clk``
     - FF
     - 54.9
     - 46.7 to 60.4
     - 52.1

The insertion is measured from an ideal edge at the pin, with the 5% derate
early for the earliest register and late for the latest, on the routed
netlist and its SPEF (``make views-compare``). The block's own clock check
drives the pin from a BUFx8 and takes the late arrival at every flop and
SRAM. On layout R it read 324.8 to 358.9 ps at SS for ``core_clk`` and 88.6
to 96.9 ps for ``mgmt_clk`` (``make check-clock-final`` in the same clone).
Its latest figures lie 6.3 and 14.4 ps after those above, and why the two
clocks differ there was not traced. The figures above are those of the
rising edge. The timing models also carry the insertion as clock tree path
arcs on each clock pin (``core_clk`` 287.2 to 335.8 ps at SS with a sharp
edge), which a tree builder that reads them can balance against.

Against layout P1, the mean ``core_clk`` insertion is 14.2 to 15.7 ps later,
the latest register 11.3 ps later at SS, and the block's own check reads
4.4 ps later. ``mgmt_clk`` arrives 2.8 to 3.1 ps later. In the netlist view
its tree has 20 buffers (BUFx12f and BUFx16f) on three levels, against 18 on
layout P1. Why the ``core_clk`` insertion grew was not traced. The parent
must clock the neighbours' port registers at the new mean insertion above.

``mgmt_clk`` (10 ns) is asynchronous to ``core_clk`` (855 ps). In shift mode
both clocks run at 100 MHz from the tester, in phase.

Port budgets and neighbours
---------------------------

Each budget is the time the outside of the block may take, counted from the
mean clock arrival at the block's registers. The constraints assume the
neighbours below; the loads and drivers are derived in the constraints notes.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - neighbour assumed at an input
     - load assumed at an output
   * - ``rx_*``, ``res_*``
     - ``core_clk``
     - 300 ps
     - the neighbour's port register through one BUFx4 beside the block
     - 4 fF, one register input and about 15 um of M4
   * - ``fill_*``
     - ``core_clk``
     - 430 ps
     - as for the streams
     - 4 fF
   * - ``reg_*``
     - ``mgmt_clk``
     - 4 ns of 10 ns
     - the management bus through a BUFx2, shared by the four copies
     - 6 fF, one register input and about 25 um of wire
   * - ``scan_in``, ``scan_out`` in functional mode
     - ``core_clk``
     - 300 ps
     - a BUFx2 from the test wiring
     - 6 fF
   * - all ports in shift mode
     - own clock
     - 2 ns of 10 ns
     - as above
     - as above
   * - ``core_clk``, ``mgmt_clk``
     -
     -
     - the last BUFx8 of the chip's clock spine
     -

The minimum delay is 0 on every port, so hold is checked against a neighbour
that launches right at the edge. Every switching port has its register beside
the pin. The neighbours' port registers should sit within about 15 um of the
stream and fill pins and 25 um of the south pins, or the loads above no longer
hold.

Resets
------

Both resets are active low and may be asserted and released at any phase,
because each is synchronized inside for assertion and release. Each must be
held for at least eight cycles of its own clock, with both clocks running. In
functional mode each reset wire is bounded at 855 ps to its synchronizer.

A core reset drops the beats held in the receive and result buffers. If it
comes in the middle of a packet, the next reduce would join the old and the
new packet on both streams (design review, R2-4). The integration rule is
therefore that the receive path, the host DMA and the transmit scheduler are
reset with ``core_rst_n``, or flushed to a packet boundary, before they offer
or take the next beat. A management reset alone leaves a running operation
untouched. The staging buffer and the descriptor and displacement windows are
not cleared by either reset.

Scan and test controls
----------------------

The block has 16 scan chains of 2,956 or 2,957 flops (47,301 in all, with two
lockup latches where a chain passes from ``mgmt_clk`` to ``core_clk``, on
chains 0 and 4), by ``make scan-shift`` in the same clone. Chain ``i`` runs
from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have an
inverted output only, so a chain may invert; the chain table that
``make scan-shift`` writes gives each chain's length and parity.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - signed off
   * - functional
     - 0
     - 0
     - ``core_clk`` 855 ps, ``mgmt_clk`` 10 ns
     - yes
   * - shift
     - 1
     - 1
     - both 10 ns (100 MHz), in phase
     - yes
   * - capture
     - 1
     - 0
     - tester's
     - no

``scan_mode`` bypasses both reset synchronizers and opens every clock gate. In
shift mode the tester drives both resets in step with the shift clocks. The
parent must tie ``scan_en`` and ``scan_mode`` low in functional use.

Power
-----

The block has one supply, VDD and VSS at 0.70 V (typical). Its supply pins are
the straps of its own mesh on M8 and M9, each 1.6 um wide, at which the
parent's grid joins it.

.. list-table::
   :header-rows: 1

   * - net
     - M9 pins (vertical, y = 2.151 to 369.369 um)
     - M8 pins (horizontal)
   * - VDD
     - 12, centred at x = 7.76 + 21.6 i
     - 17, centred at y = 7.76 + 21.6 j, x = 5.656 to 246.160
   * - VSS
     - 12, centred at x = 5.16 + 21.6 i
     - 17, centred at y = 5.16 + 21.6 j, x = 4.360 to 243.560

The drop check fed each net at points on the M9 straps 43.2 um apart along a
strap and 21.6 um across (power plan, feed points), so the parent's supply
should reach the M9 straps at that pitch or closer.

.. list-table::
   :header-rows: 1

   * - figure
     - one block
     - four blocks
     - source
   * - power at the workload, TT (estimate)
     - 275 mW
     - 1.10 W
     - whole sign-off run on layout R
   * - current of each rail at the workload (estimate)
     - 393 mA
     - 1.57 A
     - the same, at 0.70 V
   * - power with the timer's default activity, TT (estimate)
     - 448 mW
     - 1.79 W
     - power plan, all registers at 855 ps
   * - current of each rail with the default activity (estimate)
     - 640 mA
     - 2.56 A
     - the same, at 0.70 V

All four rows count the SRAMs by their abstract view, so they are estimates.
The workload is the testbench's sustained run at full rate, a long fp64
``SUM`` with one receive beat and one result beat in every cycle, and its
activity drives the sign-off power and drop checks. The default-activity row
is the power plan's sizing bound, not a measured case.

The IR-drop budget is 3% of the supply, 21 mV, on each net. At the workload
the block's own drop from the feed points is 11.0 mV on VDD (1.57%) and
10.5 mV on VSS (1.51%) at 275 mW, by the whole sign-off run on layout R of
2026-12-26. The block thus uses 52% of the VDD budget and 50% of the VSS
budget, and leaves the chip grid 10.0 mV and 10.5 mV up to the feed points. At the power plan's default-activity bound
(450.7 mW at TT, 342.7 mW of it in the logic) the block's own drop on layout
R is 17.0 mV on VDD and 17.0 mV on VSS (``make ir-bound`` in the same clone),
within the budget. The worst pin there lies in a cluster of cells that draw
about three times the logic's mean density. At the bound the block leaves the
chip grid 4.0 mV on each net, so a parent that expects activity above the
workload's must check its own share of the drop (see Not checked).

Keep-out
--------

- The abstract obstructs M1 to M7 over the whole outline. The parent places
  nothing inside the outline and routes no metal there on M1 to M7.
- On M8 and M9 the abstract holds only the supply pins. The parent joins them
  with its own supply straps and routes no signal over the block on M8 or M9,
  because the block was timed with nothing above M7 but its own mesh.
- Every signal pin is reached from outside the edge on its own layer. The
  parent keeps its straps on M4 to M7 clear of the pin spans above, so that
  every pin can be reached on its own track.
- The north edge has no pins, so it is the only edge at which another copy
  or a hard block may abut. The other edges need room for the neighbours'
  port registers within 15 um (streams and fill) or 25 um (south pins).

Memories
--------

The block holds 36 ``fakeram_256x64`` macros. They have no layout in the kit,
so their cells are empty in the GDS, and the parent's GDS must take the real
macros' layouts. Their timing view is typical only, so they carry a 10%
derate at every corner, and figures that rest on their timing or power views
(3 mW each at full rate) are estimates. Simulation uses the project's own
model of the macro, in which a write replaces the word.

Views
-----

``make views`` writes every view into ``build/views/`` from the final layout,
or from the database that ``VIEWS_DB`` names, with the DEF, GDS and SPEF that
lie beside it. The views are generated and never committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - size (MB)
   * - GDS, merged with the kit's cells, pins on datatype 251, labels on 2
     - ``taniwha_dte.gds``
     -
     - 354.6
   * - LEF abstract
     - ``taniwha_dte.lef``
     -
     - 0.29
   * - Liberty timing model, functional mode
     - ``taniwha_dte_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - 4.97, 4.95, 4.94
   * - netlist without supplies, physical cells left out
     - ``taniwha_dte.v``
     -
     - 37.7
   * - netlist with supplies, every instance
     - ``taniwha_dte.pg.v``
     -
     - 59.8
   * - parasitics
     - ``taniwha_dte.spef``
     - every corner
     - 370.0
   * - constraints, functional and shift mode
     - ``taniwha_dte.func.sdc``, ``taniwha_dte.shift.sdc``
     - every corner
     - 0.84, 0.81

The GDS is the flow's own, taken once a check has found one top cell spanning
the outline, every cell below it holding shapes (but the SRAMs), and every port
labelled on its pin shape. VDD and VSS are labelled on M9 only, where the
layout has its supply pins; the M8 pins exist in the abstract alone.

The abstract has every port as a pin where it is placed, VDD and VSS as pins
on their M8 and M9 straps, and obstructions on M1 to M7 over the whole outline.
Its script refuses to close the layers if any net but the supplies has metal
above M7. A check holds it to the netlist's ports and directions, the die and
the supply layers.

Each timing model is written in a session of its own, with that corner's
Liberty, the SRAM's timing view and the SPEF, from the functional constraints
without their driving cells, since the model writer would count a port's
driving cell into each arc. The models carry no clock uncertainty, so the
parent adds its own. Their clock-to-output arcs are nominal and take the
parent's 5% derates, as they did in the comparison below. Without the
derates layout J's model gave 631.9 ps from ``core_clk`` to ``res_tdata[469]``
at SS, and with them 663.5 ps, where flat timing read 662.8 ps. Layout R's
models were not timed without the derates. With them the SS model gives
657.2 ps from ``core_clk`` to ``res_tkeep[11]``, where flat timing reads
657.0 ps. The parent must therefore keep its derates on the block's
cell. Early clock-to-output times stand in a second timing group of each arc
with an ``sdf_cond``, so a timer takes them for hold. The model's minimum period of
``core_clk`` is 843.5 ps at SS, 674.0 ps at TT and 635.3 ps at FF (828.4,
683.4 and 654.9 ps on layout P1), with the block's 26 ps setup uncertainty
included.

The kit has one set of extraction rules, so one SPEF serves every corner. The
constraints are the committed ones, read in OpenSTA on the netlist view and the
SPEF at all three corners at once, with each port budget bound to the register
nearest the mean clock arrival (``-reference_pin``), and written out so that
they source no file. OpenSTA passes no clock edge through a clock gate whose
test enable is held high, so in shift mode the reference register must lie
outside the gates; a register chosen by the layout tool did not, and OpenSTA
then left the ports' paths unconstrained. On layout R the reference of
``core_clk`` is the clock pin of ``u_walker.g_level[1].saved[170]`` in
functional mode and of ``u_walker.b_addr[32]`` in shift mode, and that of
``mgmt_clk`` is ``u_bridge.mgmt_state[0]`` in both. The reference pins are
the block's own, so a parent that times the block flat must prefix them with
the instance's path.

Timing models
-------------

``make views-compare`` times each model in a harness and the routed netlist
with the same SPEF, both in OpenSTA at the same corner, with the functional
constraints, every port delay at 0 on the clock edge at the pin, no clock
uncertainty and no driving cell on the clock pins. Each figure is the worst
of its port group: the setup and hold time an input needs at the pin, and the
latest and earliest clock-to-output time. Times are in ps.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS flat
     - SS model
     - TT flat
     - TT model
     - FF flat
     - FF model
   * - ``rx_``
     - input setup
     - 36.2
     - 36.2
     - -14.6
     - -14.4
     - -40.8
     - -40.4
   * - ``rx_``
     - input hold
     - 199.0
     - 198.9
     - 172.4
     - 172.3
     - 164.7
     - 164.6
   * - ``rx_``
     - clock to output, max
     - 642.8
     - 643.8
     - 490.4
     - 490.9
     - 409.5
     - 409.7
   * - ``rx_``
     - clock to output, min
     - 446.3
     - 446.0
     - 341.9
     - 341.9
     - 285.0
     - 285.0
   * - ``res_``
     - input setup
     - 134.6
     - 135.4
     - 70.9
     - 71.8
     - 44.2
     - 45.0
   * - ``res_``
     - input hold
     - 204.4
     - 203.7
     - 177.5
     - 177.0
     - 165.9
     - 165.3
   * - ``res_``
     - clock to output, max
     - 657.0
     - 657.2
     - 493.2
     - 493.1
     - 410.4
     - 410.6
   * - ``res_``
     - clock to output, min
     - 385.9
     - 385.8
     - 299.5
     - 299.5
     - 252.8
     - 252.7
   * - ``fill_``
     - input setup
     - 34.3
     - 34.4
     - 18.4
     - 18.8
     - 11.7
     - 12.0
   * - ``fill_``
     - input hold
     - 220.3
     - 220.3
     - 186.0
     - 185.8
     - 173.9
     - 173.8
   * - ``fill_``
     - clock to output, max
     - 574.1
     - 573.7
     - 445.0
     - 444.9
     - 375.2
     - 375.3
   * - ``fill_``
     - clock to output, min
     - 469.1
     - 469.0
     - 365.6
     - 365.3
     - 309.0
     - 308.9
   * - ``reg_``
     - input setup
     - 283.2
     - 284.0
     - 193.0
     - 193.7
     - 144.3
     - 144.9
   * - ``reg_``
     - input hold
     - 26.4
     - 26.2
     - 28.3
     - 27.9
     - 33.2
     - 32.9
   * - ``reg_``
     - clock to output, max
     - 292.4
     - 292.4
     - 214.0
     - 214.0
     - 170.0
     - 170.2
   * - ``reg_``
     - clock to output, min
     - 178.9
     - 178.8
     - 134.8
     - 134.7
     - 109.8
     - 109.7
   * - ``scan_``
     - input setup
     - 57.5
     - 10.6
     - 39.8
     - -3.2
     - 31.3
     - -11.4
   * - ``scan_``
     - input hold
     - 193.0
     - 191.5
     - 167.5
     - 166.7
     - 160.9
     - 160.8
   * - ``scan_``
     - clock to output, max
     - 747.0
     - 747.6
     - 566.7
     - 567.2
     - 468.9
     - 469.3
   * - ``scan_``
     - clock to output, min
     - 409.8
     - 409.7
     - 320.3
     - 320.0
     - 272.4
     - 272.2

Every figure of the models lies within 0.9 ps of flat timing but three. The
SS model's latest ``rx_`` output, ``rx_tready``, reads 1.0 ps late, which is
on the safe side. The ``scan_`` input hold at SS reads 1.5 ps short
(``scan_in[11]``), and the other input holds up to 0.8 ps short, which the
parent's hold margin must cover.

The third exception is the setup of ``scan_in`` in functional mode, where the
models read 46.9, 43.0 and 42.7 ps short of flat timing at SS, TT and FF.
Flat timing's worst path at every corner runs from ``scan_in[4]`` to the SI
pin of ``u_bridge.hold_wdata[4]``, a ``mgmt_clk`` flop at the head of its
chain, so it crosses from the port's ``core_clk`` to ``mgmt_clk``. The
crossing is bounded by ``set_max_delay -ignore_clock_latency``, which takes
the capturing flop's clock latency out of flat timing. A model arc holds that
latency folded in, and the model writer leaves out exceptions with ``-to``, so
in the model the crossing reads shorter by the flop's ``mgmt_clk`` insertion
and is no longer the worst. The models' worst is ``scan_in[15]`` at SS and
``scan_in[7]`` at TT and FF, which flat timing was not asked for, so each
difference above sets two different paths side by side. What the models give
for ``scan_in[4]`` was not reported. The crossing has no function while
``scan_en`` is low. Its 300 ps budget counts from the reference register's
clock arrival.
On layout N flat timing with the written functional constraints left it
161.0 ps of slack at SS (343.0 ps of arrival, with the driving cell on the
clock pin). It was not timed again with the written constraints on layout R,
but sign-off's slack check of layout R, which times the crossing flat, passed
(36 of 36), so the difference cannot hide a miss.

The input setup figures stay far below the period, and the receive stream's
is negative at TT and FF, because the block's registers are clocked about 190
to 350 ps after the clock pin. For the same reason the ``core_clk`` inputs
need 160 to 220 ps of hold at the pin. With the neighbours clocked at the mean
insertion above, their data leaves them that much later, and these figures
turn into the budgets of the constraints.

The following figures moved by more than 10 ps from layout P1's models. No
path report was run on layout R, so the causes below come from the
comparison's endpoints and from the connections in the netlist view.

- The ``rx_`` input setup rose by 67 ps at SS, 40 ps at TT and 26 ps at FF,
  and is now positive at SS. The worst bit at SS, ``rx_tdata[11]``, reaches
  its port register through its input buffer and four hold buffers (three
  HB3xp67 and one HB4xp67), where layout P1's worst bit, ``rx_tdata[14]``,
  passed three. The worst bits at TT and FF, ``rx_tdata[427]`` and
  ``rx_tkeep[57]``, pass four and three. The block has 12,719 hold cells
  against 11,557 on layout P1. The delays of these paths were not reported,
  and the input hold moved by less than 8 ps.
- The latest ``rx_`` and ``fill_`` outputs, ``rx_tready`` and
  ``fill_tready``, are 58 to 95 ps and 33 to 55 ps earlier. Both start at
  the core reset's port-close register. The earliest ``rx_`` output,
  ``rx_tready`` from ``u_rx_aligner.port_ready``, is 22 to 42 ps earlier.
  These were not traced.
- The ``res_`` input setup fell by 12 ps at SS and 37 to 39 ps at TT and FF.
  Its worst end is ``u_result_buffer.stored[4]`` at SS and the enable of a
  clock gate copy in the result buffer at TT and FF. The ``res_`` input hold
  rose by 17 to 20 ps, with its worst end now ``u_result_buffer.stored[0]``.
  The latest ``res_`` output is 14 to 22 ps later, now ``res_tkeep[11]`` at SS
  and ``res_tdata[215]`` at TT and FF, each from its output register, where
  layout P1's latest at SS was ``res_tvalid``. The earliest ``res_`` output is
  11 to 13 ps later. These were not traced.
- The ``reg_`` input setup rose by 16 to 23 ps (``reg_req`` into
  ``u_bridge.hold_wdata``), while ``mgmt_clk`` arrives only 3 ps later. The
  ``fill_`` input hold rose by 9 ps at TT and 17 ps at FF. These were not
  traced.
- The latest ``scan_`` output, ``scan_out[7]``, is 28 to 47 ps later, and the
  earliest 11 ps later at FF. The models' ``scan_in`` setup fell by 6 to
  47 ps, for the reason given above. The outputs were not traced.

Not checked
-----------

- The views were not read into the NIC: no chip-level placement, routing,
  flat timing or LVS has been run with them. The abstract was read by
  OpenROAD, whose router reached 15 pins on M4 to M7 in a trial parent of one
  copy, and the models were read by OpenSTA, both without error.
- The trial routed no supply: the parent's joins to the M8 and M9 pins, and
  mirrored copies, are untried.
- The SRAM cells are empty in the GDS, and the SRAMs' timing and power rest on
  their abstract views, so every timing figure inside a memory path and every
  power figure is an estimate.
- The drop was checked at the workload's activity on layout R. At the power
  plan's default-activity bound it reads 17.0 mV on each net at 450.7 mW on
  layout R, within the 21 mV budget (``make ir-bound`` in the same clone).
  The chip grid's share has not been checked.
- The models are of functional mode alone; shift mode has no model, and the
  shift constraints were only resolved and written.
- Read in OpenSTA, the shift constraints leave 68,816 endpoints unconstrained
  on layout R, as on layout P1 (67,619 on layout N). On layout N they were
  the SI pins of 42,315 scan flops, D pins of scan flops, SRAM pins and every
  ``scan_out`` port, because OpenSTA carries no clock edge through a clock
  gate whose test enable is held high. On layout R they were not listed by
  kind, and the written shift file was not read back. A parent that times
  shift mode in OpenSTA thus times only the chain links outside the gates.
- The timing models' ``scan_in`` setup differs from flat timing as explained
  above. Flat timing was not asked for the models' worst ``scan_in`` setup
  (``scan_in[15]`` at SS, ``scan_in[7]`` at TT and FF), nor the models for
  ``scan_in[4]``, and the crossing was not timed with the written functional
  constraints on layout R. No other figure was compared inside the block,
  such as the models' minimum period or pulse widths.
- No timing of the parent with the block flat has been run, so the block's
  hold margin of 4.3 ps at FF (sign-off slack check, layout R) has
  not been seen under the parent's clock tree.
- Layout R's models were not timed without the derates, so that example
  stands from layout J.
- The M8 supply pins exist in the abstract only; the GDS labels the supplies
  on M9.
