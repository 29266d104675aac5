Taniwha-DTE constraints
=======================

The block is timed in two modes, each with its own constraint file. The
functional mode runs ``core_clk`` at 855 ps and ``mgmt_clk`` at 10 ns, with no
phase relation between them. The shift mode runs both clocks from the tester at
10 ns, in phase, and times the scan chains. Times are in ps and capacitance in
fF in both files. Every figure below is set once in the constraints and is
derived here.

Clocks and margins
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 855 ps
     - 10 ns
     - 26 ps
     - 8 ps
   * - ``mgmt_clk``
     - 10 ns
     - 10 ns
     - 26 ps
     - 8 ps

On-chip variation is covered by a derate of 5% on cells and nets, early
(0.95) and late (1.05). The SRAM macro has a typical timing view only, so its
cells carry 10% instead. Both modes are signed off at the slow corner
(0.63 V, 100 C) for setup and at the fast corner for hold.

Drivers and loads
-----------------

Every input is driven by a buffer of the library, no stronger than drive 8,
and every output carries a fixed load.

.. list-table::
   :header-rows: 1

   * - ports
     - driver or load
     - reason
   * - ``core_clk``, ``mgmt_clk``
     - BUFx8
     - the last buffer of the chip's clock spine, the strongest allowed
   * - ``rx_*``, ``res_tready``, ``fill_*`` inputs
     - BUFx4
     - the neighbour's port register, buffered once beside the block
   * - ``reg_*`` inputs
     - BUFx2
     - the management bus, which fans out to the four copies of the block
   * - resets, ``scan_*`` inputs
     - BUFx2
     - the reset distribution and the test pads, both slow nets
   * - ``rx_tready``, ``res_*`` and ``fill_tready`` outputs
     - 4 fF
     - one register input of the neighbour (0.6 fF) and about 15 um of M4 at
       0.19 fF/um (2.9 fF), rounded up
   * - ``reg_*`` and ``scan_out`` outputs
     - 6 fF
     - one register input and about 25 um of wire (4.7 fF), since the
       management bus and the test wiring run further

Port budgets
------------

A budget is the time that the outside of the block takes. It counts from the
mean clock arrival at the block's registers, so after the clock tree the
constraints name the register nearest that mean as the reference pin. Before
the tree the delays count from the ideal clock edge. The minimum delay is 0 on
every port, so hold is checked against a neighbour that launches right at the
edge.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - left inside
   * - ``rx_*``, ``res_*``
     - ``core_clk``
     - 300 ps
     - 529 ps
   * - ``fill_*``
     - ``core_clk``
     - 430 ps
     - 399 ps
   * - ``reg_*``
     - ``mgmt_clk``
     - 4 ns
     - 5.97 ns
   * - ``scan_in``, ``scan_out`` (functional)
     - ``core_clk``
     - 300 ps
     - 529 ps
   * - ``scan_in``, ``scan_out`` (shift)
     - ``core_clk``
     - 2 ns
     - 7.97 ns
   * - functional ports (shift)
     - own clock
     - 2 ns
     - 7.97 ns

The time left inside is the period less the budget and the setup
uncertainty. The scan flops' SI pins have no enable condition in the library,
so the chains are timed in functional mode too. They get a stream budget there,
which they meet with a wire and a buffer.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - timed
   * - ``func``
     - 0
     - 0
     - all functional paths, both crossings, the chains at 855 ps
   * - ``shift``
     - 1
     - 1
     - the chains, from ``scan_in`` through every flop and lockup latch to
       ``scan_out``

Both controls are held by case analysis, with their reason beside each line.
Capture with ``scan_en`` low and ``scan_mode`` high is not a signed-off mode.

Exceptions
----------

The two clocks share no exception wider than their crossings, and there are no
clock groups. Each exception carries its reason on the line above it.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay 855 -ignore_clock_latency`` from ``core_rst_n`` and
       ``mgmt_rst_n``
     - func
     - each reset enters a two-flop synchronizer, so one core period bounds
       the wire
   * - ``set_false_path -hold`` from both resets
     - func
     - the synchronizers take a reset at any time
   * - ``set_max_delay 855 -ignore_clock_latency`` from ``mgmt_clk`` to
       ``core_clk``
     - func
     - the bridge's request and its held address and write data, which the
       synchronized request qualifies
   * - ``set_false_path -hold`` from ``mgmt_clk`` to ``core_clk``
     - func
     - the held words stay stable until the core side has sampled them
   * - ``set_max_delay 855 -ignore_clock_latency`` from ``core_clk`` to
       ``mgmt_clk``
     - func
     - the acknowledge, the held read data and the interrupt level
   * - ``set_false_path -hold`` from ``core_clk`` to ``mgmt_clk``
     - func
     - the read data stays stable until the management side has sampled it

In functional mode the reset ports also carry an input delay of 0 on their own
clock, so that the timer sees their endpoints as constrained, while the
maximum delay sets the real bound. In shift mode the synchronizers are
bypassed and the tester drives both resets in step with the shift clocks, so
they carry the 2 ns budget of every other input and no exception. A bound of
one core period there would leave the reset bypass into ``rx_tready`` a
negative time against that output's 2 ns budget. In shift mode the clocks are related, so the crossings are timed
as ordinary paths at 10 ns, and a lockup latch sits wherever a chain passes
from one clock to the other.
