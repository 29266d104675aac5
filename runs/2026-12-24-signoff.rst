Layout fixes and the whole sign-off run, 2026-12-24
===================================================

We mended what the route run left open, rebuilt the layout from synthesis on
six threads, and ran the whole sign-off on it in both modes. The flow reaches
GDS in about six minutes a run. Layouts A to E came from the flow of commit
``d1a305b`` and its trials, layout G from commit ``1861f08``, and the kept
layouts H and J from commits ``12cf4ed`` and ``e0ee3e3``; J is kept.
Figures name their layout.

Shift mode
----------

The first sign-off timing run failed shift mode on the reset bypass. In test
mode the synchronizers are bypassed and the tester drives both resets, but the
shift constraints still bounded them at 855 ps, which left the bypass into
``rx_tready`` 1.97 ns short against the output's 2 ns budget. The resets now
carry the 2 ns budget of every other shift input and no exception. The test
enables of the 57 result-buffer clock gates, on ``scan_mode``, saw a 371 ps
slew, because the repairs leave a net under case analysis alone. ``scan_mode``
now reaches its 213 loads through a tree of the same form as ``scan_en``'s
(one root, 16 branches, 16 leaves).

.. list-table::
   :header-rows: 1

   * - check, shift mode
     - before
     - after
   * - output setup at SS, reset to ``rx_tready``
     - -1,967.5 ps
     - met
   * - setup at SS, reset to 67 result-buffer registers
     - -213.7 ps
     - +5,050 ps or more
   * - slew at the clock gates' test enables (limit 320 ps)
     - 371 ps, 57 pins over
     - no pin over

Router markers between stacked SRAMs
------------------------------------

With one M4 pitch between stacked SRAMs the router counted no marker of its
own, but it reported 24 spacing violations between the SRAMs themselves and
left them out of its count:

.. code-block:: text

   [WARNING DRT-9916] 24 violation(s) among cells, or of supplies at pads, fill and
   blockages, are not counted (first: Metal Spacing on M4); check_drc lists them.

Each SRAM blocks the whole of M4, and a wide M4 shape needs 0.072 um to its
neighbour, so the 0.048 um gap was too small. At two pitches (0.096 um) the
report is empty. The backs of neighbouring pairs already stand 0.074 um apart.

Setup after the tree
--------------------

On the first layout with the fixes above, the routed slack at SS was -51.7 ps
(the flow's report). The failing ends were the walker's block address, fed
from a displacement memory through an adder, and its issue counters, at the
end of 35 gates or more:

.. code-block:: text

   u_walker.w_block[42]$_DFF_P_/D          1097.70 1149.43  -51.73 (VIOLATED)
   u_walker.u_issue.elements[11]$_DFFE_PP_/D 1102.65 1130.51  -27.86 (VIOLATED)

Repair after the tree had left them up to 79 ps short, and repair at global
route did not close them. We tried three changes in the post-tree script, each
run from the same netlist.

.. list-table::
   :header-rows: 1

   * - run
     - change after the tree
     - setup at global route (ps)
     - routed setup, flow report (ps)
     - insertion at SS, own check (ps)
     - skew at SS (ps)
   * - A
     - none
     - -70.8
     - -51.7
     - 318.8 to 359.0
     - 40.2
   * - B
     - every failing register with 45 ps of room on its outputs gets one
       more clock buffer, two rounds, ahead of repair
     - +15.7
     - +25.8
     - 317.4 to 392.7
     - 75.3
   * - C
     - as B after the first repair, bounded to registers clocked 30 ps
       before the latest; then a second repair round
     - +4.0
     - +5.6
     - 320.2 to 357.8
     - 37.6
   * - D
     - as C with the bound at 45 ps from the earliest, and repair aiming
       10 ps past the limit
     - +10.0
     - +3.0
     - 339.8 to 402.5
     - 62.6

Run B met setup easily but put registers past the 380 ps insertion limit
and the skew over 60 ps, so the delay must be bounded. In run C no register
met the bound, so the step delayed nothing, and the gain came from the second
repair round after the first round's legalization. Run D's bound did not hold
once the new buffers were placed, and its tree was 20 ps later as a whole.
We kept C. The spread of the results, 80 ps on one netlist, also shows that
single runs close setup only by chance. The lasting cure for these ends is
fewer gates between the registers, which is an RTL change after freeze.

Sign-off run on layout C
------------------------

A whole sign-off run on layout C was begun and cut off by a stop of the
machine after about two hours, before its routing, clocks and goals checks
and its constraint audits had ended; it left no report. The checks that had
ended showed two faults, both mended in layout G:

- ``drc`` failed on 24 markers of rule M7.W.2 (M7 no wider than 0.64 um), on
  190 of the 950 windows drawn: the M7 supply straps were 1.088 um wide.
- ``crossings`` failed on ``reset/core_rst_n`` (7 of 8 items). The
  ``mgmt_clk`` part of chain 4 ended on ``u_mgmt_reset.sync_first``, so the
  first stage of the management reset synchronizer also drove the lockup
  latch:

  .. code-block:: text

     fail reset/core_rst_n: mgmt_rst_n to u_mgmt_reset.sync_first: stage 1 of 2
     (u_mgmt_reset.sync_first) must feed one flip-flop of its own clock and nothing
     else, and feeds scan_lockup_1, u_mgmt_reset.sync_second

Its slack check passed 36 of 36 (func setup +12.8 ps at SS, hold +2.3 ps at
FF), and the checks of the sources, the netlists, equivalence, LVS, the
electrical limits, power, drop and gate-level simulation passed.

Layouts E, G, H and J
---------------------

The stitcher kept chain ends off first stages, which it found by a port or a
flop of the other clock on the D input. The reset synchronizers take their
input through an inverter, so it missed them, and it checked only the chain's
last flop, not the last flop before a lockup latch. The mended stitcher
follows buffers and inverters back and settles the end of every clock's part
of a chain. On its own (layout E) it gave a placement that missed setup by
47.6 ps at SS, with 2.7 ns of total negative slack.

Layout G takes the mended stitcher and the M7 metal as two 0.544 um straps for
each net and column. It routed with no marker, 3.0 ps short of setup at SS
(8.8 ps in all) and 0.8 ps short of hold at FF, on a scan-input path, by the
flow's report on extracted wires. Those misses lie within what the repairs on
estimated wires cannot see, so we added a stage on the routed layout, before
fill, that repairs on extracted wires (doc/floorplan.rst, repair on the routed
layout):

.. list-table::
   :header-rows: 1

   * - layout G, routed
     - setup at SS (ps)
     - TNS (ps)
     - hold (ps)
     - changes
   * - before the stage
     - -2.8
     - -8.3
     - -0.8
     -
   * - the flow's SLVT swaps alone
     - +7.4
     - 0
     - -0.8
     - 102 cells to SLVT, no wire
   * - the layout tool's routed repair (kept)
     - +10.8
     - 0
     - +6.6
     - 23 cells resized, 5,598 hold buffers, incremental route to 0 markers

The hold repair aims every end at 4 ps and so buffered far more ends than the
seven that missed. Sign-off's slack check read func setup +6.9 ps at SS and
hold +5.1 ps at FF on layout G.

A whole sign-off run on layout G passed every check that ended in its first
hour, the design-rule deck (3 of 3) and the crossings (8 of 8) among them,
but failed ``electrical`` on the slew at 29 scan-enable pins:

.. code-block:: text

   fail slew/func/SS: 29 pins over; worst u_stage_buffer.gen_bank[25].req_wdata[6]$_DFF_P_/SE
   0.3332 ns (at most 0.32), u_packer.pk_data[469]$_DFF_P_/SE 0.3326 ns (at most 0.32)

The ``scan_en`` leaf of those pins drove 31 loads spread over 150 um. The
tree is built after the first global placement, and timing-driven placement
then moves the flops: the leaves' loads spanned 11 um at the median and 139 um
at most when the tree was built, and 20 um and 238 um after placement. The
flow's timer read 188 ps at the same pin on sign-off's own parasitics, so its
repairs could not see the fault, and the tree's cells are kept from them in
any case. We stopped that run and mended the cause: after detailed placement
the loads of each scan control tree are grouped again by their places, wide
groups are split with new leaves, and leaves move to their groups' centres
(doc/floorplan.rst, scan). That is layout H: 1,514 ``scan_en`` leaves in place
of 1,426, no group over 45 um, and routed setup +12.2 ps before the repair
stage (+12.0 ps after it, flow report), hold +1.1 ps before and +7.0 ps after.

The whole run on layout H passed the 19 checks that ended in its first 47 minutes, among them
slack (36 of 36), LVS, crossings and drop, and failed ``electrical`` again, on
two new items:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst u_stage_buffer.gen_bank[4].u_req_gate.u_icg/SE
   0.3359 ns (at most 0.32), u_stage_buffer.gen_bank[17].u_req_gate.u_icg/SE 0.335 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: res_tready

The regrouping split only groups of four loads or more, and one ``scan_mode``
leaf kept three clock-gate test enables 160 um apart. The setup repair after
detailed placement had folded ``res_tready``'s input buffer into the logic (it
was there after the port buffering and gone after that repair). We stopped
the run. Layout I split groups to single loads and kept every port buffer from
all repairs, including that one; it placed at -90.4 ps and routed at -54.8 ps,
so the first repair needs its freedom. Layout J lets that repair run free,
then gives any input port that lost its buffer a new one (an output port so
left stops the flow), and keeps every port buffer from the later repairs. On
J no port had lost its buffer, the widest leaf group spans 29.9 um, and the
route read +7.5 ps of setup before the repair stage and +11.3 ps after it,
with hold +8.6 ps and no router marker.

Results of the kept layout
--------------------------

Layout J, from the flow's reports and the own checks of the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells without taps and fill
     - 217,075 (8.1% SLVT)
   * - hold buffers, all repairs
     - 57,506 (5,470 of them from the routed-layout repair)
   * - cell area, SRAMs, utilization
     - 33,441 um2, 25,281 um2, 65.4% of the core
   * - global route
     - 708 gcell edges over the adjusted capacity, all with free tracks
   * - router markers
     - 0
   * - clock insertion and skew, SS
     - 329.6 to 379.1 ps, 49.6 ps
   * - clock insertion and skew, FF
     - 211.0 to 246.9 ps, 35.9 ps
   * - ``mgmt_clk`` insertion and skew, SS
     - 87.2 to 94.2 ps, 7.0 ps
   * - scan shift simulation, 16 chains
     - pass

The skew at SS is 49.6 ps against layout C's 37.6 ps, within the 60 ps limit,
and the latest register is clocked 379.1 ps after the edge, 0.9 ps inside the
380 ps limit.
On layout G the flow's own SLVT swaps, which touch no clock cell, gave the
same tree figures as the layout tool's repair, so the rise is the tree's on
these placements, not the repair stage's.

Whole sign-off run
------------------

``signoff run signoff/taniwha_dte.toml -j 8 --record`` on layout J, both
modes, every corner (build/signoff/taniwha_dte).

.. code-block:: text

   PASS  lock         2 of 2       PASS  rtl          7 of 7
   PASS  size         2 of 2       PASS  electrical  13 of 13
   PASS  design      14 of 14      PASS  parasitics   3 of 3
   PASS  bench       16 of 16      PASS  slack       36 of 36
   PASS  placement    4 of 4       PASS  corners     11 of 11
   PASS  structure    7 of 7       PASS  power        4 of 4
   PASS  coverage     3 of 3       PASS  ir           2 of 2
   PASS  grid         7 of 7       PASS  mutants      2 of 2
   PASS  crossings    8 of 8       PASS  gatesim     24 of 24
   PASS  equiv        6 of 6       PASS  drc          3 of 3
   PASS  macros       7 of 7       N/A   antenna (the kit has no antenna rules)
   PASS  lvs          7 of 7       N/A   frozen, rebuilt (nothing listed)

.. list-table::
   :header-rows: 1

   * - mode and corner
     - worst setup (ps)
     - worst hold (ps)
   * - func SS
     - +17.3
     - +18.3
   * - func TT
     - +127.7
     - +13.3
   * - func FF
     - +177.2
     - +8.0
   * - shift SS, TT, FF
     - +4,866.8, +4,898.1, +4,915.4
     - +18.3, +13.3, +8.0

Static drop with the workload's power at TT: VDD 14.2 mV (2.03%), VSS
13.7 mV (1.96%). The LVS check traced the GDS's metal and vias to the cells'
pins, since the kit has no LVS deck, and took the SRAMs as their LEF pins.

The run ended in 2 hours 25 minutes with the verdict below. ``routing``
(5 of 5), ``clocks`` (16 of 16) and the constraint audits ``sdc`` (23 of 23),
``constrained`` (19 of 19) and ``exceptions`` (3 of 3) passed as well; the
two open goals are the pending rates of the design review's R2-3. It wrote
runs/signoff.csv (block power 265 mW at TT).

.. code-block:: text

   OPEN  goals        4 of 6 items passed
         fail bench_rate_op1_elements_per_cycle: 4.5 (at least 7.9) [open]
         fail bench_rate_op3_elements_per_cycle: 6 (at least 7.9) [open]
   SIGNOFF OPEN taniwha_dte (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

All own checks ran on layout J. Each but the equivalence check was seen to
fail on its planted fault (the ``-fails`` targets), on layouts G, H and J.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - planted fault
   * - ``make check-floorplan``, placed layout
     - pass: utilization 60.0%, SLVT 6.5% of 157,524 cells, pins, SRAM slots
       and orientation, seams, fence, taps, 16 chains of 2,814 or 2,815
       flops, both SDCs constrain every endpoint
     - an SRAM turned R0, a tap cut from VSS, added cells (62.4%),
       ``fill_tvalid`` on the west edge, an open seam, M9 as the top signal
       layer, 44% SLVT, a constraint that matches nothing, a deleted clock
   * - ``make check-final``, final layout
     - pass: SLVT 8.1% of 217,075 cells, utilization 65.4% (reported only)
     - as above, on the placed layout
   * - ``make check-clock-final``
     - pass: SS 329.6 to 379.1 ps, skew 49.6 ps; FF 211.0 to 246.9 ps, skew
       35.9 ps; ``mgmt_clk`` 87.2 to 94.2 ps at SS
     - limits of 300 ps and 20 ps, and a clock slew limit of 30 ps, on the
       tree's database: all three reported
   * - ``make scan-shift``
     - pass: 16 chains, 45,030 flops, two lockup latches, 5,694 shift cycles
     - chain 5 cut into a chain and a loop: one mismatch, on chain 5, in
       cycle 2,816
   * - ``make four-state``
     - pass
     - the fill port's ready register without reset: X on a handshake output
   * - ``make equiv-final``
     - equivalent, functional mode
     - ``make equiv-fails``, run on the placed netlist on 2026-12-23: an
       inverted ``reg_ack`` buffer is not equivalent

On layout C, a clean checkout in CI rebuilt the layout with the same database
checksum at every stage, passed sign-off's routing (5 of 5) and slack (36 of
36) checks, and proved the final netlist equal to the RTL. CI took 62
minutes, 39 of them in the routing check while a whole sign-off run shared the
machine. Layout G was rebuilt twice in its checkout with the same checksums,
the routed-layout stage included; layout J was built once before its run.
