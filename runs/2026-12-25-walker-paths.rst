Layout of the walker long paths
===============================

The walker groups layout missed setup by 0.04 ps at the issue stage's element
counter, and its placements left the walker's worst ends anywhere from -61 to
-3 ps. The long path change (Walker, Timing) re-pipelines those paths without
changing a cycle count. On its last placement (commit ``c6fa33a``) the
walker's worst end was +34.4 ps, short of the 40 ps aim, and we routed that
placement anyway to see where the walker lands on the routed layout. The run
continued the placement of ``make place THREADS=3`` with ``make gds
THREADS=4`` (14 minutes for the tree, routing, the final database and the
GDS, beside another sign-off run on the machine), then ``make check-final``
and ``make check-clock-final``. The flow and the checks are as for layout N.
The change stands on its own branch, outside release 1.0.

Results
-------

Setup and hold are at SS in the ``func`` mode, from a timing run on the final
database with its parasitics and propagated clocks. The flow's final report
gives the same worst setup. The flow adds no clock latency to any register,
so these figures come from the tree as built:

::

    worst slack max 10.47
    worst slack min 26.91
    u_bridge.acc_wdata[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  836.33  825.86   10.47 (MET)
    u_walker.u_fields.queue[0][30]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1088.40 1074.47   13.94 (MET)

The worst setup end is the register bridge's data crossing, under its own
maximum delay. The worst ``core_clk`` end is in the walker's field prefetch.
The router's repair on the routed layout started from +5.5 ps of setup and
+1.6 ps of hold in its own extracted timing, resized 14 cells and inserted
628 hold buffers. The own checks pass:

::

    ok:   utilization 62.6% after the tree and repairs (cells 30933 um2, SRAMs 25281 um2, core 89785 um2)
    ok:   SLVT cells 16609 of 174192 (9.5%)
    ok:   slow core_clk: 46555 sinks, latency 306.6 to 359.3 ps, skew 52.7 ps, SRAMs 306.6 to 333.0 ps, earliest SRAM -3.3 ps from the earliest flop
    ok:   fast core_clk: 46555 sinks, latency 204.6 to 239.7 ps, skew 35.2 ps, SRAMs 206.5 to 229.6 ps, earliest SRAM +2.0 ps from the earliest flop

.. list-table::
   :header-rows: 1

   * - figure
     - layout N (``bcbc2f8``)
     - walker groups (``86c29eb``)
     - this layout (``c6fa33a``)
   * - synthesized cells
     - not recorded
     - 141,131 (46,486 registers)
     - 140,787 (46,610 registers)
   * - final cells
     - 170,908
     - 177,843
     - 174,192
   * - final utilization
     - 62.1%
     - 63.1%
     - 62.6%
   * - SLVT share
     - 10.9%
     - 9.4%
     - 9.5%
   * - hold cells in the final netlist
     - 13,932
     - 13,519 (12,969 of them HB1 to HB4)
     - 12,135 (11,654 of them HB1 to HB4)
   * - setup at SS, final layout
     - +16.0 ps (sign-off)
     - -0.04 ps (flow report), ``u_walker.u_issue.elements[28]``
     - +10.47 ps (flow report and timing run), ``u_bridge.acc_wdata[28]``
   * - worst ``core_clk`` end, final layout
     - not recorded
     - -0.04 ps, ``u_walker.u_issue.elements[28]``
     - +13.94 ps, ``u_walker.u_fields.queue[0][30]``
   * - hold at SS, final layout
     - +26.3 ps (sign-off)
     - +26.50 ps
     - +26.91 ps
   * - clock at SS, latest and skew
     - 366.7 ps, 44.4 ps
     - 358.9 ps, 39.6 ps
     - 359.3 ps, 52.7 ps
   * - clock at FF, latest and skew
     - 245.3 ps, 33.2 ps
     - 245.5 ps, 34.1 ps
     - 239.7 ps, 35.2 ps
   * - router markers
     - 0
     - 0
     - 0

The walker's worst setup end of each register group on the final layout, in
ps, against the groups layout where it was recorded:

.. list-table::
   :header-rows: 1

   * - end group
     - walker groups
     - this layout
   * - issue stage, element count
     - -0.04 (``elements[28]``)
     - +54.3 (``issue_count[3]``)
   * - issue stage, credits and head
     - not recorded
     - +27.1 (``head_addr[7]``)
   * - ``w_reps``
     - +9.9
     - +28.7
   * - ``w_instance``
     - not recorded
     - +30.5
   * - ``w_block``
     - +11.2
     - +37.9
   * - ``w_next``
     - +10.4
     - +28.2
   * - other working level registers
     - not recorded
     - +20.2 (``w_offset[27]``)
   * - ``u_store.product``
     - +9.8
     - +30.4
   * - field prefetch
     - not recorded
     - +13.9 (``queue[0][30]``)
   * - displacement prefetch
     - not recorded
     - +47.0

The ends that the change took up gained from 17 to 54 ps over the groups
layout, and the walker closes setup on the routed layout with no end under
+13.9 ps. The two worst walker ends are new. The field prefetch's queue
(+13.9 ps) is written under the walk step's decision from the ``w_index ==
w_last`` compare, and the block output's count (``b_count[41]``, +15.6 ps)
is selected by the decisions that follow the child's store lookup. Both
selects fan out wide, and the router's hold repair put one or two hold
buffers of about 60 ps each on these register inputs. A ``block_last`` flag
kept with the level, as the block length flags are, would take the compare
off the first path.

Equivalence of the final netlist to the RTL (``make equiv-final``, three
threads) ended equivalent after 2.5 minutes, with the scan controls held at
0 and the 36 SRAMs compared at their pins, as for layout N. ``make
four-state`` passes on the RTL of this change, and ``make scan-shift`` passes
on the routed netlist (46,610 scan flops in 16 chains of 2,913 or 2,914, 2
lockup latches, no mismatch).

Not checked
-----------

- The walker was at +34.4 ps at placement, under the 40 ps aim, so the
  condition for this run was not met. We made it for the routed figures.
- Clock skew at SS is 52.7 ps, within the 60 ps limit but 13 ps above the
  groups layout, and the earliest SRAM pin now lies 3.3 ps before the
  earliest flop.
- Sign-off's ``slack``, ``electrical`` and ``clocks`` checks were not run on
  this layout. Hold at FF was checked only by the router's repair.
- The hand-off views were not made for this layout.
- Final utilization is 62.6%, half a point above the 62% the outline was
  derived for.
- One layout only.
