Cause of the drop at the default-activity bound
===============================================

``make ir-bound`` fails on layout P1 with 24.5 mV on VDD and 26.8 mV on VSS
against 21 mV (run record Drop at the default-activity bound). We ran the same
script on the same final database and SPEF of layout P1 (the build of commit
``cfed3e8`` that the whole sign-off run made), first unchanged and then with
the resistance of some grid layers set to 1e-6 in a copy of the layer hook, to
see which stage of the grid the drop at the worst pins comes from. Every run
read the same figures as before when unchanged, and each took under a minute
on two threads. The copies of the hook were not kept.

Drop by stage
-------------

Worst drop at the worst cell pin, rebuffer12151 (VDD) and ``u_packer._15893_``
(VSS), which stayed the worst pins in every trial down to the rails.

.. list-table::
   :header-rows: 1

   * - layers taken as ideal
     - VDD (mV)
     - VSS (mV)
   * - none
     - 24.5
     - 26.8
   * - M9 at half its resistance, as with twice the M9 straps
     - 22.9
     - 24.9
   * - M8 and M9
     - 18.4
     - 20.8
   * - M7 to M9
     - 14.8
     - 17.0
   * - M5 to M9 and V5
     - 11.4
     - 12.5
   * - M5 to M9 and V2 to V8
     - 9.4
     - 9.2

Taken in turn, the stages drop as follows at the worst pins, against the
power plan's figures for a uniform load of 7.5 uA/um2.

.. list-table::
   :header-rows: 1

   * - stage
     - plan (mV)
     - VDD (mV)
     - VSS (mV)
   * - M1 and M2 rails and V1
     - 0.4
     - 9.4
     - 9.2
   * - vias V2 to V4 (stacks from M2 to M5) and V6 to V8
     - 1.6
     - 2.0
     - 3.3
   * - M5, V5 and M6
     - 2.7
     - 3.4
     - 4.5
   * - M7
     - 3.5
     - 3.6
     - 3.8
   * - M8 and M9 mesh
     - 5.3
     - 6.1
     - 6.0
   * - total
     - 13.5
     - 24.5
     - 26.8

The mesh and M7 drop close to what the plan gives them. The excess is in the lowest
layers, and most of it in the rails. In the last trial the drop on VDD
is 7 to 9 mV on one row, y = 151 um, between the via stacks at x = 61 and
67 um, and under 4 mV one row above or below. Cells on that row segment draw
far more than the plan's uniform load, so their current runs along rails of
0.018 um to the stacks 2.7 um away on each side.

Power in the cluster
--------------------

The 3,513 cells whose centres lie within x = 58 to 82 um and y = 145 to
160 um draw 4.55 mW at the bound, 12.6 uW/um2. Most of it is switching power
in the packer's gates and in the repair buffers and remapped gates that drive
them (rebuffer12029, INVx8, 50.1 uW; remap48887, OR2x6, 44.7 uW; 14 more
above 33 uW). The timer's default activity carries 0.1 transitions a cycle
into the packer's compaction logic and finds far more at its outputs.

The same cells draw 0.345 mW in sign-off's power check of the workload
(power/instances.tsv of the whole run), 0.96 uW/um2, below the block's mean at
the workload of 2.53 uW/um2 (163.2 mW of cells over 64,504 um2). At the
workload the worst drop sits elsewhere, at two clock leaf buffers at
x = 176.1 um (14.5 mV on VDD, 15.0 mV on VSS).

Conclusion
----------

- The grid meets the requirement. Sign-off's drop at the full-rate workload
  is 2.07% on VDD and 2.15% on VSS.
- It does not meet the plan's default-activity bound, because that bound puts
  13 times the workload's power into one cluster of packer logic, and the
  rails between two via stacks carry it. Doubling the M9 straps would take
  1.6 to 1.9 mV off and leave both nets over 21 mV.
- A fix has to reach the lowest layers, by via stacks from M2 to M5 at half
  the pitch (M5 straps every 2.7 um, which take M5 tracks from the router) or
  by spreading the cells of that row. Either changes the placement, the
  routing and the timing, and needs a whole sign-off run. Neither was tried.
- A bound that follows the operations would replace the default activity by
  the activity of each full-rate operation of the bench. The sign-off check
  takes the workload alone, and no other operation's activity was analysed.

Not checked
-----------

- The trials set whole layers near zero resistance, so the stages interact,
  and the split above depends on the order in which they were taken.
- The drop at the workload was not split by stage.
