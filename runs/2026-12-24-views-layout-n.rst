Hand-off views of layout N, 2026-12-24
======================================

We wrote the hand-off views of layout N on a clean clone of commit
``ead2083``. In that clone ``make test`` passed, and ``make signoff
SIGNOFF_JOBS=8``, started with an empty build folder, rebuilt the layout from
synthesis, and the project's own checks on it passed. Its stage hashes equal
those of layout N in the CI run of ``bcbc2f8``, and the commits after
``bcbc2f8`` change documents only. The whole sign-off run of that target was
still running while the views were made, beside them, from the same final
database (``build/orfs/results/asap7/taniwha_dte/base/6_final.odb`` and the
SPEF beside it).

.. code-block:: text

   make views views-compare VIEWS_THREADS=3
   make views-parent VIEWS_THREADS=3

The views and the model comparison are in the integration notes. Every view
was written, every check passed, and the parent trial routed all its nets.

Times
-----

The times are those of the files and of the start and end lines in the logs,
in UTC.

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
     - minutes
   * - netlists, GDS check and copy, abstract and its check, SPEF
     - 22:48:07
     - 22:48:39
     - 0.5
   * - functional constraints resolved in OpenSTA at three corners
     - 22:48:39
     - 23:07:18
     - 18.7
   * - shift constraints
     - 23:07:18
     - 23:20:02
     - 12.7
   * - timing models, SS, TT and FF
     - 23:20:02
     - 23:21:56
     - 1.9
   * - comparison, flat and model at three corners
     - 23:21:56
     - 23:38:22
     - 16.4
   * - parent trial
     - 23:41:02
     - 23:41:54
     - 0.9

``make views views-compare`` took 50 min 16 s in all, against 36 and 12 to
15 minutes for the two targets on layout J. Each corner's flat timing took
4.5 to 5.8 minutes, most of it in reading the routed netlist and SPEF, and
each model 11 to 13 seconds.

Checks
------

.. code-block:: text

   ok:   layout spans the die, 248.832 x 371.520 um
   ok:   220 cells below the top hold shapes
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

The abstract is the same file as layout J's, byte for byte, so the pins, the
supply straps and the outline did not move. The GDS holds 220 cells below
the top against layout J's 224, and is 301.5 MB against 321.3 MB.

The functional constraints leave no endpoint unconstrained. The session that
resolves the shift constraints reports 67,619 unconstrained endpoints, against
65,932 on layout J, and the written shift file read back on the netlist view
at SS gives the same 67,619 (OpenSTA). We listed them on both layouts:

.. list-table::
   :header-rows: 1

   * - endpoints unconstrained in shift mode
     - layout J
     - layout N
   * - SI pins of scan flops
     - 42,315
     - 42,315
   * - D pins of scan flops
     - 20,657
     - 22,344
   * - SRAM pins
     - 2,368
     - 2,368
   * - output ports, all 16 ``scan_out`` among them
     - 592
     - 592

On layout N, 42,227 of the SI pins belong to flops behind clock gates, and
42,330 of the 44,942 scan flops are behind one. OpenSTA carries no clock edge
through a gate whose test enable ``scan_mode`` holds high, so with these
constraints it times the chain links outside the gates only, and no path to a
``scan_out`` port. The record of layout J's views counted the committed
file's unconstrained endpoints as D pins, but most are SI pins. The 1,687
more D pins on layout N were not traced.

The reference registers of the port budgets are
``u_rx_aligner.g_entry[11].word[412]`` (functional) and
``u_walker.u_issue.head_addr[5]`` (shift) for ``core_clk``, and
``u_bridge.reg_rdata[10]`` in both modes for ``mgmt_clk``.

Models against flat timing
--------------------------

The comparison lists three figures more than 5 ps apart, all the setup of
``scan_in``:

.. code-block:: text

   3 figures differ by more than 5 ps
     scan_ input setup at SS: flat 51.0 ps, model 26.6 ps (-24.4), flat path scan_in[4] to u_bridge.hold_wdata[3]$_DFFE_PP_/SI
     scan_ input setup at TT: flat 34.9 ps, model -11.1 ps (-46.0), flat path scan_in[4] to u_bridge.hold_wdata[3]$_DFFE_PP_/SI
     scan_ input setup at FF: flat 28.3 ps, model -20.5 ps (-48.8), flat path scan_in[4] to u_bridge.hold_wdata[3]$_DFFE_PP_/SI

Leaving that figure out, the largest difference at each corner is:

.. list-table::
   :header-rows: 1

   * - corner
     - figure
     - flat (ps)
     - model (ps)
     - model less flat (ps)
   * - SS
     - ``res_`` input setup
     - 157.9
     - 159.3
     - +1.4
   * - TT
     - ``res_`` input setup
     - 102.9
     - 104.5
     - +1.6
   * - FF
     - ``scan_`` input hold
     - 166.0
     - 164.5
     - -1.5

Every input hold of the models reads 0.1 to 1.5 ps short of flat timing, on
the unsafe side, every input setup and latest output 0.1 to 1.6 ps long, and
every earliest output within 0.4 ps. On layout J the bound was 2.1 ps.

The ``scan_in`` figure is a crossing to ``mgmt_clk`` under
``set_max_delay -ignore_clock_latency``, as on layout J. We timed it again
with the written functional constraints at SS in OpenSTA. The input delay
counts from the reference register's clock arrival, 343.0 ps with the driving
cell on the clock pin, so the path arrives at 671.3 ps against 832.3 ps
required, 161.0 ps of slack. The integration notes of layout J gave about
500 ps, which is what the budget leaves when it counts from the clock pin
instead. The models' worst ``scan_in`` setup is ``scan_in[12]`` into
``u_fill.gen_slot[1].slot_data[58]``, which flat timing reads at 26.0 ps at
SS against the model's 26.6 ps.

Against layout J
----------------

The causes in the integration notes come from path reports at SS, in OpenSTA
with the comparison's setup, of the worst path of each port group on both
layouts' netlist views, and from the clock trees traced in the netlist views.

.. list-table::
   :header-rows: 1

   * - figure
     - layout J
     - layout N
   * - mean insertion at SS, ``core_clk`` and ``mgmt_clk``
     - 310.6 ps, 71.9 ps
     - 305.9 ps, 105.8 ps
   * - ``mgmt_clk`` tree in the netlist view
     - 23 buffers on three levels
     - 40 buffers on five levels
   * - model minimum period of ``core_clk`` at SS
     - 843.7 ps
     - 844.2 ps
   * - ``rx_`` input setup at SS and FF
     - -71.8 ps, -82.2 ps
     - +100.9 ps, -6.3 ps
   * - worst ``rx_`` input path at SS
     - 209.4 ps, input buffer and six BUFx2 or BUFx4
     - 367.4 ps, input buffer and five HB3xp67 or HB4xp67
   * - latest output at SS
     - 689.3 ps (``scan_out[7]``)
     - 739.7 ps (``scan_out[3]``)
   * - largest model-against-flat difference but ``scan_in`` setup
     - 2.1 ps
     - 1.6 ps
   * - ``scan_in`` setup, model short of flat
     - 33 to 41 ps
     - 24.4 to 48.8 ps

Planted faults
--------------

``make views-fails`` ran on layout N's views after the comparison. Every
planted fault failed its check as required:

.. code-block:: text

   FAIL: 1 ports have no pin, such as rx_tdata[5]
   FAIL: VDD has no pin shape on M8
   FAIL: M3 is not obstructed over the whole outline
   FAIL: 1 of 221 cells hold no shape, such as TAPCELL_ASAP7_75t_L
   FAIL: 1 ports have no label, such as rx_tdata[5]
   [ERROR DRT-0073] No access point for u_dte/fill_tdata[0] (taniwha_dte).

Not run
-------

- The harness was not timed without the derates on layout N, so the nominal
  clock-to-output example in the integration notes is layout J's.
- The NIC has not read the views, no supply was routed in the parent trial,
  and the drop was not run at the power plan's default-activity bound.
