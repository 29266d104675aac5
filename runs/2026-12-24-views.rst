Hand-off views, 2026-12-24
==========================

We wrote the hand-off views from the final database of layout J, rebuilt from
commit ``eff1d73`` (the flow of ``e0ee3e3``), with the scripts of commit
``1f7b84e``. The database's files were copied into the build folder first and
named by their SHA-256 sums (``6_final.def`` 0acf6844..., ``6_final.gds``
704ae6f1..., ``6_final.spef`` 1bedb11e...). Its standard-cell area is
33,441.3 um2, that of layout J.

.. code-block:: text

   make views VIEWS_DB=build/final/6_final.odb
   make views-compare VIEWS_DB=build/final/6_final.odb
   make views-parent VIEWS_DB=build/final/6_final.odb
   make views-fails VIEWS_DB=build/final/6_final.odb

On three threads ``make views`` took about five minutes with the
constraints resolved in the layout tool and 36 minutes with them resolved in
OpenSTA (below), and ``make views-compare`` 12 to 15 minutes, most of it in
reading the routed netlist and SPEF once for each corner. The views and the
model comparison are in doc/integration.rst.

All four targets then ran again from an empty ``build/views`` at commit
``7e68861``. Every view came out the same as before but for the writers'
stamps, the comparison table was the same to the byte, and the parent trial
and planted faults gave the same results.

GDS check
---------

The first run of the GDS check read the pin layers through the whole
hierarchy and had not ended after three minutes. It now reads the port pins
from the top cell alone and ends in 15 s:

.. code-block:: text

   ok:   layout spans the die, 248.832 x 371.520 um
   ok:   224 cells below the top hold shapes
   note: fakeram_256x64 holds no shape (allowed)
   ok:   1855 ports labelled on their pin shapes
   pins: shapes by layer: M4 870, M5 62, M6 867, M7 56, M9 24
   gds check: passed

Abstract
--------

The grid makes pins of the M9 straps only, and the abstract writer's own
obstructions cover every shape grown to merge, the implant layers included
(9.5 MB). The abstract script closes M1 to M7 over the outline and keeps only
the pins above, once the DEF shows no net but the supplies above M7; the views
session adds the M8 straps as supply pins without saving them. The result is
0.29 MB:

.. code-block:: text

   pins: VDD on 17 on M8, 12 on M9
   pins: VSS on 17 on M8, 12 on M9
   ok:   M1, M2, M3, M4, M5, M6, M7 obstructed over the whole outline, nothing else
   abstract check: passed

Timing models
-------------

Every model figure lies within 2.1 ps of flat timing at the same corner, but
the setup of ``scan_in``, which the models read 33 to 41 ps short. That path
crosses to a ``mgmt_clk`` flop under ``set_max_delay -ignore_clock_latency``,
whose latency flat timing ignores and the model's arc holds; the reason is
given in the integration notes. A harness timed without the derates showed
that the models' clock-to-output arcs are nominal (631.9 ps against 663.5 ps
with the 5% derate, at SS), so the parent keeps its derates on them.

Constraints
-----------

The first run resolved the constraints in the layout tool. Read back into
OpenSTA with the routed netlist, the functional file left no endpoint
unconstrained, but the shift file left 67,056 against the committed file's
65,932 (the rest are D pins, which shift mode does not time). Its port budgets
were bound to ``gen_lane[1].u_lane.s2_aligned[52]``, a register behind a clock
gate, and OpenSTA passes no edge through a gate whose test enable is held
high, as ``scan_mode`` holds it in shift mode. The constraints are now
resolved in OpenSTA, which picks a register that it can clock
(``u_walker.u_fields.queue[1][37]`` in shift mode), and the shift file then
leaves the committed file's 65,932 endpoints unconstrained and no more. That
takes 13 to 18 minutes a mode at three corners, against half a minute in the
layout tool.

Parent trial
------------

A parent of one copy, 300 x 420 um with the kit's tracks, routed four
``rx_tdata`` bits, two ``res_tdata`` bits, ``fill_tdata[0]``, ``fill_tready``,
two bits each of ``reg_rdata`` and ``reg_wdata``, ``scan_in[0]``,
``scan_out[0]`` and ``core_clk`` from its own pins to the block in OpenROAD,
on M4, M5, M6 and M7:

.. code-block:: text

   parent: 15 of 15 nets to the block routed, 0 router markers

The first try placed the block at y = 24.3 um and stopped in the router, since
the block's M4 pins then lie 0.012 um off the parent's M4 tracks:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_dte/fill_tdata[0] (taniwha_dte).

The M4 to M7 tracks of block and parent meet on a 0.192 um grid, so the
origin moved to y = 24.192 um, and the integration notes give the rule.

Planted faults
--------------

.. list-table::
   :header-rows: 1

   * - check
     - planted fault
     - result
   * - abstract check
     - ``rx_tdata[5]`` removed, VDD's M8 pins moved to M7, M3 closed over
       10 x 10 um only
     - three failures, one for each
   * - abstract script
     - layers closed only up to M6
     - refused: 10,072 signal nets on M7
   * - GDS check
     - the label of ``rx_tdata[5]`` removed, TAPCELL_ASAP7_75t_L emptied
     - two failures, one for each
   * - parent trial
     - the block placed 0.108 um off the track grid
     - the router finds no access point

Not run
-------

The NIC has not read the views, no supply was routed in the parent trial, and
the drop was not run at the full-rate power estimate; each stands in the
integration notes under Not checked.
