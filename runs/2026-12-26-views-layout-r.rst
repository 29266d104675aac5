Hand-off views of layout R, 2026-12-26
======================================

Layout R replaces layout P1 as the final layout. It is commit ``c169ea5``,
in which the walker starts once the fill words pending at the ``START`` are
written, the bridge keeps a raised acknowledge through a core reset, the M5
straps stand every 2.7 um in place of 5.4 um, and the setup repair at
placement is held to 62% utilization.

We wrote its hand-off views on a fresh clone of that commit. There,
``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, started at 12:35 UTC
with an empty build folder, built the layout from synthesis, and wrote the
final database at 12:42:48. The views were made beside that run from the
same final database (``build/orfs/results/asap7/taniwha_dte/base/6_final.odb``
and the SPEF beside it), with the view scripts of layout P1, which no commit
since has changed.

.. code-block:: text

   make views views-compare views-parent views-fails VIEWS_THREADS=3

The four targets ran in one call and ended with status 0. The views and the
model comparison are in the integration notes. Every view was written, every
check passed, the parent trial routed all its nets, and every planted fault
failed its check.

The console log of ``make signoff`` ends at 12:59:48 with ``Killed`` after its
own checks had passed: the kernel ran out of memory with the views, an
equivalence proof and a drop analysis beside the sign-off run, and stopped
the sign-off process. The target failed for want of a verdict. The whole
sign-off run was started again on the same build at 13:59, with nothing else
running. None of its figures is in this record.

Times
-----

The times are those of the files and of the logs' last lines, in UTC. Each
step is taken to start when the step before it wrote its last file, and the
first at the start of the call, 29 min 38 s before it ended.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
   * - netlists, GDS check and copy, abstract and its check, SPEF
     - 12:44:44
     - 12:45:06
     - 0.4
   * - functional constraints resolved in OpenSTA at three corners
     - 12:45:06
     - 12:56:34
     - 11.5
   * - shift constraints
     - 12:56:34
     - 13:04:50
     - 8.3
   * - timing models, SS, TT and FF
     - 13:04:51
     - 13:05:53
     - 1.0
   * - comparison, flat and model at three corners
     - 13:05:53
     - 13:13:19
     - 7.4
   * - parent trial
     - 13:13:19
     - 13:13:41
     - 0.4
   * - planted faults
     - 13:13:41
     - 13:14:22
     - 0.7

``make views views-compare`` took 28 min 35 s of the 29 min 38 s, against
46 min 45 s on layout P1. The functional session wrote its file at 12:52:51,
3.7 minutes before it ended, and the shift session at 13:02:37, 2.2 minutes
before, and each spent the rest counting the unconstrained endpoints. Each
model took 20 to 21 seconds to write. Each corner's flat timing took 2.3 to
2.5 minutes and each model's 6 to 8 seconds. On layout P1 the whole sign-off
run went on beside every step, while here it stopped at 12:59, so the later
steps' times do not compare directly with layout P1's.

Checks
------

.. code-block:: text

   ok:   layout spans the die, 248.832 x 371.520 um
   ok:   222 cells below the top hold shapes
   note: fakeram_256x64 holds no shape (allowed)
   ok:   1855 ports labelled on their pin shapes
   ok:   VDD labelled on 1 M9 pin shapes
   ok:   VSS labelled on 1 M9 pin shapes
   pins: shapes by layer: M4 870, M5 62, M6 867, M7 56, M9 24
   gds check: passed

   ok:   outline 248.832 x 371.520 um
   ok:   1855 signal pins, each on the outline's edge with the netlist's direction
   pins: VDD on 17 on M8, 12 on M9
   pins: VSS on 17 on M8, 12 on M9
   ok:   M1, M2, M3, M4, M5, M6, M7 obstructed over the whole outline, nothing else
   abstract check: passed

   parent: 15 of 15 nets to the block routed, 0 router markers

The pin lines of the abstract check are those of layout P1, edge by edge, and
the abstract has the same size, 292,661 bytes. Layout P1's file was not at
hand, so the two were not compared byte for byte. The GDS holds 222 cells
below the top against layout P1's 221, and is 354.6 MB against 334.6 MB. Which
cell is new was not looked up.

Each timing model was written in a session of its own. Its log lists the ten
cell Liberty files of its own corner and the SRAM's timing view, and no other
corner's. The model's constraints (``build/views/work/model.sdc``) hold no
``set_driving_cell``, where the resolved functional constraints hold 1,225.

Unconstrained endpoints
-----------------------

The functional session reports no unconstrained endpoint. It prints a count
only when there are some, so this rests on the count's absence from its log.
The shift session reports 68,816 unconstrained endpoints, the same count as on
layout P1. The logs give the total alone, and they were not listed by kind.

The reference registers of the port budgets are
``u_walker.g_level[1].saved[170]`` (functional) and ``u_walker.b_addr[32]``
(shift) for ``core_clk``, and ``u_bridge.mgmt_state[0]`` in both modes for
``mgmt_clk``. In shift mode the reference is a flop again, where on layout P1
it was the clock pin of an SRAM. On layout P1 they were
``u_stage_buffer.gen_bank[19].req_wdata[10]``,
``u_walker.g_memory[1].u_displacement.u_macro`` and ``u_bridge.irq_pin``.

Models against flat timing
--------------------------

The comparison lists three figures more than 5 ps apart, the setup of
``scan_in`` at every corner:

.. code-block:: text

   3 figures differ by more than 5 ps
     scan_ input setup at SS: flat 57.5 ps, model 10.6 ps (-46.9), flat path scan_in[4] to u_bridge.hold_wdata[4]$_DFFE_PP_/SI
     scan_ input setup at TT: flat 39.8 ps, model -3.2 ps (-43.0), flat path scan_in[4] to u_bridge.hold_wdata[4]$_DFFE_PP_/SI
     scan_ input setup at FF: flat 31.3 ps, model -11.4 ps (-42.7), flat path scan_in[4] to u_bridge.hold_wdata[4]$_DFFE_PP_/SI

All three are the crossing to ``mgmt_clk`` under ``set_max_delay
-ignore_clock_latency``, as on layouts J, N and P1. On layout P1 the crossing
was flat timing's worst at TT and FF only, and the worst at SS was
``scan_in[7]`` into a ``core_clk`` flop at 57.0 ps. Now the crossing is the
worst at SS as well, at 57.5 ps. The models' worst
``scan_in`` setup is ``scan_in[15]`` at SS and ``scan_in[7]`` at TT and FF.
Flat timing was not asked for those ports, and the models were not asked for
``scan_in[4]``, so each difference sets two different paths side by side.

Leaving the crossing out, the largest difference at each corner is:

.. list-table::
   :header-rows: 1

   * - corner
     - figure
     - flat (ps)
     - model (ps)
     - model less flat (ps)
   * - SS
     - ``scan_`` input hold
     - 193.0
     - 191.5
     - -1.5
   * - TT
     - ``res_`` input setup
     - 70.9
     - 71.8
     - +0.9
   * - FF
     - ``res_`` input setup
     - 44.2
     - 45.0
     - +0.8

The ``scan_`` input hold at SS is ``scan_in[11]`` into the SI pin of
``u_crossbar.gen_lane[5].crossbar_data[50]``, and the model asks for 1.5 ps
less hold than flat timing, so the parent's hold margin must cover it. Next
come the SS model's latest ``rx_`` output, ``rx_tready`` from the core reset's
port-close register, 1.0 ps late (642.8 ps flat, 643.8 ps model), which is
on the safe side, and the ``res_`` input setup, up to 0.9 ps long. Every
other input hold of the models reads 0.0 to 0.8 ps short of flat timing, every
input setup and latest output up to 0.9 ps long or 0.4 ps short, and every
earliest output within 0.3 ps. Layout P1's ``res_`` input hold, which read
1.9 to 4.5 ps long, now reads 0.5 to 0.7 ps short, with its worst end
``u_result_buffer.stored[0]`` in place of ``u_result_buffer.write_ptr[2]``.

Against layout P1
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - layout P1
     - layout R
   * - mean insertion at SS, ``core_clk`` and ``mgmt_clk``
     - 292.8 ps, 71.5 ps
     - 307.0 ps, 74.6 ps
   * - earliest to latest register at SS, ``core_clk``
     - 251.0 to 341.3 ps
     - 272.8 to 352.6 ps
   * - own clock check at SS, ``core_clk`` and ``mgmt_clk``
     - 306.9 to 354.5 ps, 85.3 to 92.9 ps
     - 324.8 to 358.9 ps, 88.6 to 96.9 ps
   * - ``mgmt_clk`` tree in the netlist view
     - 18 buffers on three levels
     - 20 buffers (BUFx12f and BUFx16f) on three levels
   * - model minimum period of ``core_clk`` at SS, TT, FF
     - 828.4, 683.4, 654.9 ps
     - 843.5, 674.0, 635.3 ps
   * - ``rx_`` input setup at SS and FF
     - -30.8 ps, -66.1 ps
     - +36.2 ps, -40.8 ps
   * - worst ``rx_`` input setup path at SS
     - ``rx_tdata[14]``, input buffer and three HB3xp67
     - ``rx_tdata[11]``, input buffer, three HB3xp67 and one HB4xp67
   * - hold cells in the final netlist
     - 11,557
     - 12,719
   * - latest output at SS
     - 738.9 ps (``rx_tready``)
     - 747.0 ps (``scan_out[7]``)
   * - largest model-against-flat difference but ``scan_in`` setup
     - 4.5 ps (``res_`` input hold, model long)
     - 1.5 ps (``scan_`` input hold, model short)
   * - ``scan_in`` setup, model short of flat
     - 18.8 and 36.0 ps at TT and FF, none at SS
     - 42.7 to 46.9 ps at every corner
   * - unconstrained endpoints in shift mode
     - 68,816
     - 68,816
   * - GDS
     - 334.6 MB, 221 cells below the top
     - 354.6 MB, 222 cells below the top
   * - ``make views views-compare``
     - 46 min 45 s
     - 28 min 35 s

The insertion figures are those of the rising edge. The own clock check is
``make check-clock-final`` in each clone. The worst receive paths and the
``mgmt_clk`` tree were traced in the netlist view, by its connections alone,
and their delays were not reported, since no path report was run. The other
figures that moved by more than 10 ps are listed in the integration notes,
with their endpoints, and none of them was traced.

Planted faults
--------------

``make views-fails`` ran on layout R's views after the parent trial. Every
planted fault failed its check as required:

.. code-block:: text

   FAIL: 1 ports have no pin, such as rx_tdata[5]
   FAIL: VDD has no pin shape on M8
   FAIL: M3 is not obstructed over the whole outline
   abstract: nets other than the supplies above M6: 13120 on M7 in NETS, such as _0119_
   FAIL: 1 of 223 cells hold no shape, such as TAPCELL_ASAP7_75t_L
   FAIL: 1 ports have no label, such as rx_tdata[5]
   [ERROR DRT-0073] No access point for u_dte/fill_tdata[0] (taniwha_dte).

Not checked
-----------

- No timing run was made for this record beyond ``make views-compare``: the
  shift mode's unconstrained endpoints were not listed by kind, the written
  shift file was not read back, the ``scan_in`` crossing was not timed again
  with the written functional constraints (161.0 ps of slack at SS on
  layout N), flat timing was not asked for the models' worst ``scan_in``
  setup, and the models were not asked for ``scan_in[4]``.
- Why the block's own clock check now reads 6.3 ps after the latest
  ``core_clk`` register and 14.4 ps after the latest ``mgmt_clk`` register,
  where on layout P1 both were about 13 ps, was not traced.
- The model was not timed without the derates, as on layouts N and P1.
- The whole sign-off run had not finished, so no setup or hold slack, drop at
  the workload or electrical figure of layout R is in this record.
- The NIC has not read the views, no supply was routed in the parent trial,
  and shift mode has no timing model.
