Hold repair at its cause
========================

Layout J (commit ``e0ee3e3``) signed off hold, but hold repair added 57,506
buffers, about 1.3 for each scan flop, and took the final utilization to
65.4% against the planned 62%. We sorted the hold ends by what feeds them
before changing anything, then changed the chain order and the hold cells.
Layouts K and L below start from layout J's placement (same netlist, same
placed database) and redo the flow from the clock tree on, at six threads.

Cause
-----

The flow's timer removes common clock path pessimism, as sign-off does, so
the links between flops on one clock leaf were never the problem. A link on
one leaf has about 10 ps of hold at FF before repair: the SDFHx1 clock-to-QN
is 29 to 40 ps at FF, the SI hold time is -4 to -8 ps and the hold
uncertainty 8 ps, less 5% early derate. The flow pads to 5 ps over that, and
sign-off needs 0.

The chains were stitched after the first global placement, before the tree,
so neighbours on a chain mostly sat behind different clock gates. The class
report of the tree stage (``hold classes tree``, flow/hold_classes.tcl) on
layout J's tree, at FF, before repair, ends under 20 ps:

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - failing
     - worst (ps)
   * - scan link on one leaf
     - 6,927
     - 0
     - +10.1
   * - scan link across leaves, one gate
     - 1,396
     - 10
     - -6.1
   * - scan link across clock gates
     - 30,285
     - 12,559
     - -23.6
   * - functional
     - 1,121
     - 0
     - +3.8
   * - SRAM inputs
     - 2,065
     - 1,957
     - -41.4
   * - input ports
     - 1,122
     - 1,094
     - -43.4

At SS 19,297 scan links across gates ended under 20 ps and 679 failed.

The remaining classes have causes of their own. The SRAM's timing view asks
for 50 ps of hold on every input. The input ports' budgets count from the
mean clock arrival, and their capture flops in the west band take their clock
up to 34 ps after it (``u_rx_aligner.port_data[509]`` at 244.4 ps against the
reference register's 210.2 ps at FF), so each needs about 40 ps of padding.

Fixes
-----

- Layout K: after the tree, each run of one clock in a chain is reordered by
  clock leaf (flow/scan_order.tcl, doc/floorplan.rst, Scan). Links across
  leaves fell from 33,574 to 3,007. Hold repair used buffers as before.
- Layout L: as K, and every hold repair may also use the kit's hold buffers
  HB1xp67 to HB4xp67, which give up to 29 ps at FF for 0.102 um2, where a
  BUFx2 gives 11 ps for 0.073 um2 (flow/hold_repair.tcl). The setup repair
  keeps its list of cells. The useful-skew step after the tree delayed no
  register on the rebuilt layout J nor on K and L, and was removed.
- Layout M: as L, with HB3xp67 and HB4xp67 alone, and the scan control leaves
  split again after the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - J
     - K
     - L
     - M
   * - scan links across clock gates failing at FF, after the reorder
     - 12,559
     - 1,007
     - 1,007
     - 1,007
   * - hold cells in the final netlist
     - 57,507
     - 21,331
     - 15,254
     - 11,207
   * - of which hold buffers HB1 to HB4
     - 0
     - 0
     - 14,930
     - 11,008
   * - final cells
     - 217,075
     - 181,094
     - 174,509
     - 170,728
   * - final utilization
     - 65.4%
     - 62.5%
     - 61.7%
     - 61.6%
   * - clock at SS, latest and skew (own check, extracted)
     - 379.1 ps, 49.6 ps
     - 371.1 ps, 44.1 ps
     - 371.4 ps, 36.4 ps
     - 371.7 ps, 45.6 ps
   * - clock at FF, latest and skew
     - 246.9 ps, 35.9 ps
     - 241.8 ps, 28.3 ps
     - 245.0 ps, 30.9 ps
     - 244.0 ps, 30.8 ps
   * - routed setup and hold, flow's extracted timing after the routed repair
     - +11.5 ps, +8.6 ps
     - +10.5 ps, +5.0 ps
     - +7.1 ps, +8.4 ps
     - +11.2 ps, +8.4 ps

Layout L strung the 10 ps HB1xp67 cells (8,359 of them), so layout M offers the
repair only HB3xp67 and HB4xp67 and bars BUFx2 and BUFx3 while it runs
(9,411 HB3 and 1,506 HB4). Layout M also splits the scan control leaves again
after the tree, as below. On layout M the pre-repair classes after the reorder
were the same as on K, and after the tree's repair 678 SRAM inputs, 433 input
ports and 602 links across gates still ended within 20 ps of hold at FF.

Sign-off on layout K (``signoff run --only slack,electrical``): slack passes
36 of 36, setup +14.4 ps and hold +5.0 ps. Electrical fails on two clock-gate
test enables, with 322.6 and 322.2 ps of slew at SS against 320 ps. Both hang
on ``scan_mode_leaf_49``, whose eight loads stood 60 by 115 um apart after the
tree builder had moved the gates, while the leaf stayed where placement had
left it. After the tree, the scan control leaves are now split again to the
30 um limit and moved to the centre of their loads (54 new ``scan_mode``
leaves on layout K's tree).

Sign-off on layout M (``signoff run --only slack,electrical,clocks``): slack
36 of 36 and electrical 13 of 13 pass. Its clocks check, whose constraint audit
ran single-threaded beside other runs, had not ended after 2 h 15 min and was
stopped, so it gave no verdict; layout N's own check stands for the clock
figures.

The flow's extracted hold on the routed layout K (+4.988 ps) and sign-off's
(+5.005 ps) agree within 0.02 ps, so the flow's margins are not what padded
the design. We keep the 5 ps repair margin after the tree, because flat timing
at the parent reads hold inside a block 4 to 6 ps worse than the block alone.

Clock tree buffers
------------------

On layout L the latest clock pin at SS (375.2 ps on placement wires,
``u_rx_aligner.tail_data[511]``) took its clock through a BUFx6f of 55.0 ps on
the tree's second level. With BUFx8, BUFx12f and BUFx16f alone on L's
placement, the tree came to 326.2 to 351.6 ps at the tree stage but to 375.3 ps
(skew 45.2 ps) on the routed layout, against 371.4 ps, so the change was not
kept there. On the placement of the aligner and walker changes, the full list
put a BUFx4 of 63.6 ps on the second level, and the routed layout's latest
pin came to 412.1 ps at SS, over the 380 ps limit (layout N0). With the three
large buffers alone the same placement came to 366.7 ps and skew 44.4 ps
(layout N), so the flow now offers those three.

Still open
----------

- 11,207 hold cells against the aim of 10,000. The SRAM inputs and the input
  ports need about 40 ps each, which only a different clock arrival at those
  pins would remove. The SRAM pins already come within 15 ps of the earliest
  flop at SS, and the skew limit leaves little room to move them earlier.
- The walker change that landed after these runs gave layout N, with 13,932
  hold cells (README, targets table).
