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
     - 112.644
     - 129.364 to 141.372 (12.01 um)
     - 141.372
     - 3, 4
   * - east
     - 158.112
     - 174.832 to 186.840 (12.01 um)
     - 186.840
     - 5, 6, 7

Banks ``b``, ``b+8``, ``b+16`` and ``b+24`` share fill word ``b``, so they
face the same channel, and the fill word's writes reach four SRAMs in one
column pair. The four walker memories (descriptor and displacement) take the
middle pair's four slots that touch the corridor, next to the walker. The
SRAMs sit at y = 2.16, 44.16, 86.16 (south) and 243.36, 285.36, 327.36
(north), each on an M4 track.

The backs of neighbouring pairs meet within one site (0.02 um), under a
placement blockage 1 um wide over both SRAM rows, so no cell lands in the
seam. Rows stop 0.5 um from every SRAM.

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
     - 5.4
     - core and over the SRAMs
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core and over the SRAMs
   * - M7
     - vertical
     - 0.544
     - 21.6
     - landing straps under M9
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

The M5 and M6 straps come every 20 rows, so no rail runs more than 5.4 um
from a via. M8 and M9 come every fourth M6 strap. M6 and M8 both run
horizontally, so short M7 straps under the M9 straps carry the vias between
them. This takes 5% of the M7 tracks from signals. The SRAMs' supply pins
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
10 um bands into one of 16 chains, of 2,806 or 2,807 flops. Where a chain
passes from one clock to the other, a DLLx1 lockup latch on the launching
clock, open while that clock is low, sits between them. Flops of the less
common clock lead their chain, so a chain crosses once. No chain ends on the
first stage of a synchronizer, or on a flop whose output already drives a
port.

``scan_en`` reaches the flops through its own tree: a BUFx12f root, 16 BUFx8
branches and a BUFx4 leaf for about every 32 flops, each leaf placed at the
centre of its flops. The tree is kept from the timing steps, which see a
constant enable and would remove it.
