Taniwha-DTE floorplan
=====================

The block is a rectangle one and a half times as tall as it is wide, with the
streams on the long west edge, the host fill on the east edge and the register
port, clocks, resets and scan on the south edge. A west band holds the
receive and result paths. The rest of the width is a farm of 36 SRAMs in six
columns, three flush with the south core edge and three with the north edge,
with a corridor across the middle for the crossbar and the walker.

Outline
-------

The outline comes from the first synthesis of the full RTL (see the run
record First synthesis). Areas are the cells' placement areas from their LEF
views.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - standard cells after synthesis (134,433 cells)
     - 23,028
   * - scan: 44,902 flops at 0.0729 um2 each, SDFHx1 over DFFHQNx1
     - 3,273
   * - growth for the clock tree, hold buffers and repair, 15%
     - 3,945
   * - 36 SRAMs at 16.72 x 42 um
     - 25,281
   * - total to place
     - 55,527
   * - core at 62% utilization
     - 89,560

A core of width W and height 1.5 W gives W = 244.35 um. Both sides are
rounded up to grids on which the rows (0.27 um), sites (0.054 um) and the M4
and M5 tracks (0.048 um) all line up with the SRAMs' pins: the width to
0.432 um and the height to 2.16 um. The core is therefore 244.512 x 367.20 um
(89,785 um2), with a margin of 2.16 um to the die on every side, so the die is
248.832 x 371.52 um.

The growth allowance follows the rule that the tree, repair and hold buffers
add 7 to 10 points of utilization on ASAP7, and more where timing is missed.
At the floorplan the cells and SRAMs fill 53.8% of the core, 57.4% with scan,
and the placed design fills 59 to 60%.

Regions
-------

All x positions count from the die's west edge and are snapped to the site
grid. The core spans x = 2.16 to 246.67 um and y = 2.16 to 369.36 um.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - holds
   * - west band
     - 2.16 to 67.16
     - full height
     - receive aligner (north), result buffer and packer (south), bridge and
       registers (south end)
   * - bank farm
     - 67.18 to 203.56
     - full height
     - 36 SRAMs and their channels
   * - corridor
     - 67.18 to 246.67
     - 128.16 to 243.36
     - crossbar, walker and most of the lanes
   * - fill strip
     - 203.56 to 246.67
     - beside the SRAM rows
     - fill input registers, along the east edge

The corridor is H - 252 = 115.2 um high, well over the 45 um that the
crossbar and walker need, and it runs on across the fill strip to the east
edge.

Bank farm
---------

Each pair of columns faces a channel. The west column is mirrored (MY) so that
its pins, which the macro has on its left edge, face east into the channel,
and the east column is not turned (R0), so its pins face west. The channel
holds the banks' request, read and write-data registers.

.. list-table::
   :header-rows: 1

   * - pair
     - west column x
     - channel
     - east column x
     - fill words
   * - west
     - 67.176
     - 83.896 to 95.904 (12.01 um)
     - 95.904
     - 0, 1, 2
   * - middle
     - 112.698
     - 129.418 to 141.426 (12.01 um)
     - 141.426
     - 3, 4
   * - east
     - 158.220
     - 174.940 to 186.948 (12.01 um)
     - 186.948
     - 5, 6, 7

Banks ``b``, ``b+8``, ``b+16`` and ``b+24`` share fill word ``b``, so they
face the same channel, and the fill word's writes reach four SRAMs in one
column pair. The four walker memories (descriptor and displacement) take the
middle pair's four slots that touch the corridor, next to the walker. The
SRAMs sit at y = 2.16, 44.256, 86.352 (south) and 243.168, 285.264, 327.36
(north), each on an M4 track.

Each SRAM blocks the whole of M4, and a wide M4 shape needs 0.072 um to its
neighbour, so stacked SRAMs stand two M4 pitches (0.096 um) apart and the
backs of neighbouring pairs 0.074 um apart, the next site edge past 0.04 um.
One pitch left 24 spacing markers between stacked SRAMs. A placement blockage
1 um wide covers each seam over both SRAM rows, so no cell lands there. Rows stop 0.5 um from every SRAM.

Every SRAM and bank is found by query: SRAMs by their master, the walker's by
the path ``u_walker``, and a bank's number from the first index in its path
under ``u_stage_buffer``.

Placement fence
---------------

The layout tool closes a fence to every other cell, repair and clock buffers
included, so only the bridge, the registers and both reset synchronizers are
fenced, into the band's south 24 um beside the register port (186 um2 in
1,560 um2). The rest is placed by timing and wire length from the pins and the
SRAMs. The receive aligner settles in the band's north part and the result
buffer and packer in its south part without a fence, while the lanes sit
mostly at the corridor's west end, next to the band, and about a third of the
walker spreads into the fill strip beside the corridor (see the placement run
record).

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
     - layers
     - pitch
   * - ``rx_*`` (579)
     - west
     - north half, from the top down
     - M4 and M6 in turn
     - 0.314 um
   * - ``res_*`` (579)
     - west
     - south half, from the middle down
     - M4 and M6 in turn
     - 0.314 um
   * - ``fill_*`` (579)
     - east
     - full height
     - M4 and M6 in turn
     - 0.631 um
   * - ``reg_*`` and ``mgmt_rst_n`` (81)
     - south
     - under the west band
     - M5 and M7 in turn
     - 0.75 um
   * - ``mgmt_clk``, ``core_clk``, ``core_rst_n``
     - south
     - the die's centre line, within 1.5 um
     - M5
     - 1 um
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - the rest of the south edge, each chain's pair together
     - M5 and M7 in turn
     -

Alternating layers put same-layer neighbours 0.63 um apart on the stream
edges, against a track pitch of 0.048 um on M4 and 0.064 um on M6.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - reaches
   * - M1, M2
     - horizontal rails
     - 0.018
     - 0.54
     - every row
   * - M5
     - vertical
     - 0.12
     - 2.7
     - core and over the SRAMs
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core and over the SRAMs
   * - M7
     - vertical
     - 0.544
     - 10.8
     - the whole block
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - the whole block
   * - M9
     - vertical
     - 1.6
     - 21.6
     - the whole block, and the block's supply pins

The M5 straps of each net come every 2.7 um, so no point of a rail lies more
than 1.35 um from a via stack. The M6 straps come every 20 rows, and M8 and M9
every fourth M6 strap. M6 and M8 both run
horizontally, so the vertical M7 straps carry the vias between them, and
two of them for each net carry a whole 21.6 um column of current (power
plan, drop by stage). They take 10% of the M7 tracks from signals. The kit
allows M7 no wider than 0.64 um, so the column's metal is two straps of
0.544 um for each net, not one of 1.088 um. The SRAMs' supply pins
lie on M4 and join the M5 straps that cross them. The vias between M6 and M7
and between M8 and M9 use wider cut pitches (0.078 um and 0.114 um), since the
default arrays break the kit's via spacing. Signals stay on M2 to M7.

Taps
----

TAPCELL_ASAP7_75t_L is placed every 25 um in a checkerboard, with end caps at
each row end. The kit's rule is a tap within 30 um of every cell. The tap step
leaves rows under 14 um wide beside the SRAMs bare, so a script gives every
bare row a tap every 40 um and one at its east end.

Scan
----

Every flop is swapped for its scan twin (DFFHQNx1 to x3 become SDFHx1 to x3,
both with QN only) after the floorplan, and its SE pin joins ``scan_en``. After
a first global placement, the flops are split into four columns and each into
four rows of equal count, and each part is stitched in serpentine order across
10 um bands into one of 16 chains, of 2,814 or 2,815 flops. Where a chain
passes from one clock to the other, a DLLx1 lockup latch on the launching
clock, open while that clock is low, sits between them. Flops of the less
common clock lead their chain, so a chain crosses once. No chain ends on the
first stage of a synchronizer, or on a flop whose output already drives a
port. The same holds for the end of each clock's part of a chain, where the
lockup latch follows. The stitcher finds a first stage by a port or a flop of
the other clock on its D input, seen through buffers and inverters, since the
reset synchronizers take their input through the inverter of the reset port.
Where the serpentine order would end a part on such a flop, the last flop of
that part that may end it moves to the end.

The chains are stitched before the clock tree exists, so neighbours on a chain
sat on different leaves, mostly behind different clock gates (33,574 of the
45,030 links on layout J), and hold repair padded most of them. Once the tree
is built, each run of one clock in a chain is reordered: its flops are grouped
by the net on their clock pin, the groups follow each other nearest first, and
the flops of a group follow each other nearest first. A run keeps its first
and last flop, so the lockup latches, the ports and the synchronizer rule above
are untouched. The trace from ``scan_in`` passes through the buffers and
inverters that repair put on a link or on the flop's own fan-out, the new link
joins the flop's QN net directly, and buffers and inverters left without a
load are removed. After the reorder 3,007 links cross leaves.

``scan_en`` reaches the flops through its own tree: a BUFx12f root, 16 BUFx8
branches and a BUFx4 leaf for about every 32 flops, each leaf placed at the
centre of its flops. ``scan_mode`` gets a tree of the same form for its 213
loads (the clock gates' test enables and the reset bypasses), with 16 leaves.
Both trees are kept from the timing steps, which see a constant and would
remove them or leave the port to drive every load.

Timing-driven placement moves the flops after the trees are built, so a
leaf's loads drift apart: after placement half the ``scan_en`` leaves spanned
more than 20 um and the widest 238 um, and sign-off read up to 333 ps of slew
at the far loads, over the 320 ps limit. After detailed placement the loads of
each tree are therefore grouped again by their new places, in the builder's
grid, every group over 30 um (half-perimeter) is split, a split-off group gets
a new leaf fed from the nearest old leaf's input, and each leaf moves to the
centre of its group before legalization. Groups are split down to single
loads where needed, since three clock-gate test enables 160 um apart on one
``scan_mode`` leaf also broke the limit. ``scan_en`` then has 1,523 leaves and
``scan_mode`` 60, and no group spans more than 30 um.

Setup repair at placement
-------------------------

After detailed placement the setup repair aims 10 ps above zero at the slow
corner. It may not take the placement past the 62% that the outline was sized
for (``PLACE_MAX_UTILIZATION``), because its last step sizes every cell
together and can otherwise spend area on paths far above its aim.

Ports
-----

Every signal port meets a buffer or an inverter, as sign-off requires. The
setup repair after detailed placement once folded ``res_tready``'s input
buffer into the logic behind it, so after that repair an input port without
its buffer gets a BUFx6f again, an output port without one stops the flow, and
all port buffers are kept from the later repairs.

Clock tree
----------

``core_clk`` enters at the south pin on the die's centre line. The tree
builder takes it to all sinks, the 36 SRAM clock pins among them, with SLVT
buffers BUFx8, BUFx12f and BUFx16f, a skew bound of 30 ps and a clock slew
bound of 60 ps. With BUFx4 and BUFx6f also offered, the builder put a BUFx4 on
the second level of the tree for the walker change's placement (63.6 ps at
SS on that level alone), and the latest pin came to 412.1 ps at SS, over the
380 ps limit. Without them it came to 366.7 ps on the same placement, and to
375.3 ps against 371.4 ps on layout L's (run record of the hold repair). The clock wires are estimated as M5 while the tree is built,
because the platform's clock value is close to that of M2 and overstates
the delay. ``mgmt_clk`` gets its own tree of 23 buffers for 93 sinks.

The planned trunk up the middle channel and the four hand-placed taps were
not built. The tree builder keeps insertion within 360 ps at SS on its own,
and the skew that limits us comes from a few gated leaves, not from the
trunk. The SRAMs stay on the tree as ordinary sinks. Held back and hung on the
nearest ungated leaf afterwards, they were clocked 400 ps late, because the
bank registers beside them are all behind clock gates.

Hold repair
-----------

Hold is repaired at FF after the tree, on global routes and on the routed
layout, with a margin of 5 ps on the 8 ps hold uncertainty, in the functional
mode and, from global route on, in shift mode too. The timer removes common
clock path pessimism, as sign-off does. Every hold repair may use the kit's
hold buffers HB1xp67 to HB4xp67 (LVT), which the platform's list of cells not
to use bars with every other xp cell. They give 10 to 29 ps at FF for 0.058 to
0.102 um2, against about 11 ps for a BUFx2 of 0.073 um2, so the repair frees
them for its own call and bars them again after it.

The ends that still need padding after the chain reorder are the SRAM inputs,
whose library asks for 50 ps of hold, the input ports, whose capture flops in
the west band take their clock up to 34 ps after the mean arrival to which
the port budgets count, and the scan links that cross clock gates. The run
record of the hold repair gives the classes before and after.

Repair on the routed layout
---------------------------

Repairs before routing judge estimated wires, so a layout can leave detailed
routing a few picoseconds short of setup or hold that the extracted wires
show. A stage on the routed layout, before fill, takes the functional and
shift modes at both corners, extracts the wires and repairs what ends within
10 ps of setup at SS or under 4 ps of hold. Where the layout tool has a
routed-timing repair of its own (tools/), that repair sizes and buffers, routes
the changed nets incrementally, extracts again and keeps a round only if it
gains. Otherwise the flow's own step stands in: it swaps cells on the late
paths for their SLVT twins, which have the same footprint and pins, so no wire
changes, and undoes a swap that a hold path under 4 ps passes through; it
mends no hold.

The stage's first use is in the sign-off run record of 2026-12-24.
