Integration notes
=================

Taniwha-DTE is delivered as one flat hard block, ``taniwha_dte``, with its
GDS, LEF abstract, Liberty timing views at the slow and fast corners, the
final netlist, its parasitics and the constraints by mode. The NIC holds four
copies, one for each host port group.

Clocks
------

- ``core_clk`` (855 ps) enters at the south edge, below the middle channel of
  the bank farm. The stream ports are timed from the mean clock arrival at
  their registers, with no skew allowance, so the neighbours must clock their
  port registers from the same spine, at the block's insertion delay (at most
  380 ps).
- ``mgmt_clk`` (10 ns) is asynchronous to ``core_clk``. Only the register port
  side of the bridge and the interrupt synchronizer run on it.
- In scan shift both clocks run at 100 MHz from the tester.

Resets
------

Both resets are active low and may be asserted and released at any phase,
because each is synchronized inside for assertion and release. Each must be
held for at least eight cycles of its own clock, with both clocks running.
The core reset drops the beats held in the receive and result buffers, so the
receive path, the host DMA and the transmit scheduler must be reset with
``core_rst_n``, or flushed to a packet boundary, before they offer or take the
next beat. A management reset alone leaves a running operation untouched.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget outside the block
   * - receive stream ``rx_*``
     - west, north half
     - 300 ps
   * - result stream ``res_*``
     - west, south half
     - 300 ps
   * - host fill ``fill_*``
     - east
     - 430 ps
   * - register port ``reg_*``
     - south
     - 4 ns of the 10 ns ``mgmt_clk`` period
   * - clocks, resets and scan
     - south, near the centre line
     -

Every switching port has its register beside the pin. Drivers and loads that
the constraints assume are derived in the constraints notes.

Modes
-----

``scan_en`` and ``scan_mode`` must be tied low in functional use. In shift mode
both are high, ``scan_mode`` bypasses both reset synchronizers and opens every
clock gate, and the 16 chains run from ``scan_in`` to ``scan_out``.

Memories
--------

The block holds 36 ``fakeram_256x64`` macros. Figures that rest on their
abstract timing and power views (3 mW each at full rate) are estimates.
Simulation uses the project's own model of the macro, in which a write
replaces the word. The staging buffer and the descriptor and displacement
windows are not cleared by either reset.

Power
-----

Power enters on the M9 straps at the chip grid's feed points, at the pitch that
the power plan derives. Signals use M1 to M7 only.
