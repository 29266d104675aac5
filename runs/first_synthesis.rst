First synthesis
===============

The first synthesis of the full RTL ran at the slow corner (0.63 V, 100 C) on
the LVT and SLVT libraries, with the functional constraints, on four threads,
in about 20 seconds. Its netlist set the outline (Taniwha-DTE floorplan,
Outline). The RTL was still being written, so the walker's count moved in
later runs while the other units held.

By the synthesis estimate of the layout, the 855 ps clock was met with 11 ps
to spare. SLVT took 11,290 cells (8.4%), under the 32% ceiling. The summary
lines of the run stand in the tools folder's log notes.

Cells by unit
-------------

Cells are counted from the instance path that starts each cell's name. The
area is the cells' placement area from their LEF views, before scan, and the
register area is 0.29 um2 a flop.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - area (um2)
   * - lanes (``gen_lane[0..7].u_lane``)
     - 30,826
     - 4,136
     - 4,003
   * - walker (``u_walker``)
     - 24,568
     - 9,360
     - 4,421
   * - receive aligner (``u_rx_aligner``)
     - 22,167
     - 7,934
     - 4,013
   * - result buffer (``u_result_buffer``)
     - 21,085
     - 13,866
     - 5,035
   * - crossbar (``u_crossbar``)
     - 10,807
     - 1,472
     - 1,695
   * - packer (``u_packer``)
     - 9,655
     - 1,613
     - 1,303
   * - stage buffer (``u_stage_buffer``)
     - 9,302
     - 4,448
     - 1,659
   * - fill (``u_fill``)
     - 3,877
     - 1,718
     - 667
   * - top level (port buffers, ties, reset tree)
     - 1,117
     - 11
     - 65
   * - registers (``u_regs``)
     - 530
     - 157
     - 84
   * - register bridge (``u_bridge``)
     - 462
     - 169
     - 75
   * - end marker delay (``u_end_pipe``)
     - 21
     - 10
     - 4
   * - reset synchronizers (``u_core_reset``, ``u_mgmt_reset``)
     - 16
     - 8
     - 2
   * - total
     - 134,433
     - 44,902
     - 23,028

The 36 SRAMs (32 under ``u_stage_buffer``, 4 under ``u_walker``) come on top,
at 702 um2 each.

Observations
------------

- Registers are a third of the cells and 57% of the area. The result buffer
  alone holds 13,866 flops (24 entries of 577 bits), so scan adds 3,273 um2 to
  the block, 14% of its cell area.
- Every QN flop that the logic reads in true polarity needs an inverter, so
  INVx1 is the second most common cell.
- The cell count is 1.6 times the planned 82,000, inside the sign-off ceiling
  of 164,000.
