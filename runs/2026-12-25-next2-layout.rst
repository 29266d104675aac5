Layout of the walker long paths with the early reads, second trial
==================================================================

The first placement of the merged walker (run record Placement of the walker
long paths with the early reads) missed setup by 14.2 ps in a lane and left
the walker at +8.6 ps, so it was not routed. This trial runs the same RTL
(``08056f5``) with two flow changes taken in:

- the clock gate copies of the clock tree stage, with their enable reach, and
  the equivalence of layout netlists against the synthesized netlist (run
  record Clock tree behind the clock gates), and
- the placement's setup repair aimed 10 ps above zero (flow setting
  ``PLACE_SETUP_MARGIN``). On the walker long path branch this put the walker
  at +54.7 ps at placement for 568 more buffers, against the 40 ps the walker
  needs there.

The flow ran on commit ``d8613b6`` with ``make gds THREADS=8`` from
synthesis (about 15 minutes), followed by ``make walker-ends``, ``make
check-floorplan``, ``make check-final``, ``make check-clock-final`` and
``make equiv-final``.

Placement
---------

Synthesis is unchanged (145,787 cells, 47,291 registers). The higher aim did
not carry over to this RTL. The repair ended with 4 failing ends and the block
came out worse than the first placement:

::

    worst slack max -27.3

The worst path runs from ``u_walker.cfg_etype[0]`` to
``gen_lane[3].u_lane.s1_exp_diff[9]`` (TNS -0.07 ns).

.. list-table::
   :header-rows: 1

   * - figure at placement
     - first placement (``c520cd0``)
     - this trial (``d8613b6``)
   * - block, worst end
     - -14.2 ps, lane 2, from the walker's ``cfg_op``
     - -27.3 ps, lane 3, from the walker's ``cfg_etype``
   * - walker, worst end
     - +8.6 ps (``rx_credit[10]``)
     - +1.2 ps (``head_addr[5]``)
   * - buffers removed and inserted by the repair
     - 5,495 and 2,661
     - 4,657 and 2,151
   * - cells, SLVT share
     - 165,166, 8.6%
     - 165,488, 8.1%
   * - utilization
     - 61.8%
     - 61.8%

Walker ends by group (``make walker-ends``), in ps: issue stage element
count +84.4, receive credit +16.0, result credit +11.1, head +1.2, queue
count +2.3, early read registers +28.2, ``w_reps`` +20.3, ``w_instance``
+20.0, ``w_block`` and ``w_next`` +19.0, saved levels +32.4, product +38.8,
field prefetch +30.9, displacement prefetch +37.2. Against the first
placement the issue stage's head, queue count and result credit lost 9 to 19
ps, the receive credit gained 7 ps and the working level registers 1 to 4 ps.
The repair works from the worst end, and it stopped on the lane paths from the
walker's configuration registers, so the margin bought nothing in the walker.

Routed layout
-------------

The placement missed the walker's 40 ps condition, but it was routed anyway to
see the clock gate copies on this RTL. The copy step reported:

::

    clock gates: 147 of 212 over 60 um split, 1357 copies added, 4 left single because their enables would not reach every copy

The tree's repair ended at -9.6 ps (TNS -0.02 ns), global route at +12.1 ps
of setup and +7.7 ps of hold. The repair on the routed layout started from
+10.8 ps and +2.0 ps in its own extracted timing, and kept its first round
(+10.8 ps, +4.9 ps). Setup and hold below are at SS in the ``func`` mode,
from a timing run on the final database with its own SPEF and propagated
clocks. The flow's final report gives the same worst setup:

::

    worst slack max 10.76
    worst slack min 24.15
    u_bridge.acc_wdata[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  838.29  827.53   10.76 (MET)
    u_fill.u_port_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)  940.66  923.20   17.46 (MET)
    u_walker.w_stride[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1116.08 1089.48   26.59 (MET)

The worst end is the register bridge's data crossing under its own maximum
delay, as on the walker long path layout. The worst ``core_clk`` end is the
fill port gate's enable, and the walker's worst routed end is +26.6 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - walker long paths (``c6fa33a``)
     - this trial (``d8613b6``)
   * - setup at SS, final layout
     - +10.47 ps, ``u_bridge.acc_wdata[28]``
     - +10.76 ps, ``u_bridge.acc_wdata[8]``
   * - worst ``core_clk`` end
     - +13.94 ps, ``u_walker.u_fields.queue[0][30]``
     - +17.46 ps, ``u_fill.u_port_gate.u_icg/ENA``
   * - worst walker end
     - +13.94 ps
     - +26.59 ps, ``u_walker.w_stride[1]``
   * - hold at SS
     - +26.91 ps
     - +24.15 ps, ``gen_lane[6].u_lane.s3_sum[56]/SI``
   * - clock at SS, latest and skew
     - 359.3 ps, 52.7 ps
     - 354.5 ps, 47.6 ps
   * - clock at FF, latest and skew
     - 239.7 ps, 35.2 ps
     - 238.8 ps, 33.7 ps
   * - hold cells in the final netlist
     - 12,135 (11,654 of them HB1 to HB4)
     - 11,557 (11,107 of them HB1 to HB4)
   * - final cells
     - 174,192
     - 182,383
   * - final utilization
     - 62.6%
     - 64.4%
   * - SLVT share
     - 9.5%
     - 10.7%
   * - router markers
     - 0
     - 0

Worst routed ends of the walker's groups, in ps: issue stage +36.8
(``closed``), working level registers +26.6, saved levels +42.0, store
+49.4, field prefetch +32.4, displacement prefetch +56.6. The lanes' worst
end is +34.3 ps. The own checks pass:

::

    ok:   utilization 64.4% after the tree and repairs (cells 32523 um2, SRAMs 25281 um2, core 89785 um2)
    ok:   SLVT cells 19598 of 182383 (10.7%)
    ok:   slow core_clk: 47236 sinks, latency 306.9 to 354.5 ps, skew 47.6 ps, SRAMs 306.9 to 339.9 ps, earliest SRAM +0.0 ps from the earliest flop
    ok:   fast core_clk: 47236 sinks, latency 205.1 to 238.8 ps, skew 33.7 ps, SRAMs 209.4 to 233.7 ps, earliest SRAM +4.4 ps from the earliest flop

``make equiv-final`` proved the synthesized netlist against the RTL and then
the final netlist, with its 1,569 clock gate cells, against the synthesized
netlist in about 5 minutes. Both runs ended with exit 0.

The -27.3 ps at placement was closed by the repairs after the tree, so the
placement figure alone did not predict the routed result on this RTL. The
final layout has 8,200 more cells than the walker long path layout, of which
the clock gate copies are 1,357, and its utilization is 1.8 points higher.

Failed or not checked
---------------------

- The placement missed both its own condition (block -27.3 ps) and the
  walker's 40 ps at placement (+1.2 ps). The routed layout meets setup and
  hold at SS, but only one placement was made, so we cannot say whether the
  margin helped or hurt this RTL.
- The global routes left 590 tracks of overflow before the routed repair's
  incremental route.
- Sign-off, the scan shift, the four-state check and the gate-level benches
  were not run on this layout.
