Placement of the walker long paths with the early reads
=======================================================

The walker long path change (run record Layout of the walker long paths) and
the expand stage's early reads (run record Read planner, third attempt) were
built apart on commit ``af9c4c7``. Commit ``c520cd0`` merges them. Both touch
the issue stage's pack limits. The long path change indexes the stored limits
by tail length, with no decrement in front of the take logic, and the early
reads add the stored meet masks and a 2-to-1 select between the stored limit
and the registered early limit. The merge keeps the tail-length index and puts
the early limit's select after it:

::

    wire [3:0] planned_next = !pack ? 4'd0 : (early_ready ? early_take : next_limit[plan[2:0]]);

The early read logic is otherwise as in the early read change, and reads the
head block's flags from the registers that the long path change added. The
generated error cases were written again by the merged case generator, not
merged by hand. The merged generator writes every other set exactly as the
two changes committed them. Both changes' notes were kept side by side (Walker, Timing and
Rates, Taniwha-DTE verification, Mutants).

This layout is outside release 1.0.

Tests and sign-off
------------------

``make test THREADS=4`` passes on ``c520cd0``, with the rates run figures of
the early read change: op0 to op3 at 8.000, op4 to op6 at 1.018, the
workload at 74.85 GB/s and a gather latency of 5 cycles. The four sweep sets
(``model/gen_cases.py --sweep``) were run in the top-level bench on this RTL
and on that of the long path change (``ddb7f91``), which has the frozen
expand stage, and ``scripts/sweep_rates.py`` compares them:

.. code-block:: text

   1056 cases; under 7.9: frozen 104, early reads 14; slower than frozen 0, faster 109

These are the same 14 cases, at the same rates, as in the early read change's
record.

``signoff run signoff/taniwha_dte.toml --only bench,coverage,mutants -j 3``
took 26 minutes:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 1344 s
   lines: 99.711 % (at least 90), 1381 of 1385 covered
   branches: 99.058 % (at least 90), 736 of 743 covered
   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 2 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The six survivors were all seen in earlier runs (Taniwha-DTE verification,
Mutants): the borrow select of the next instance's displacement sum
(``inst_top_down[31]`` inverted), the fill-drop pulse, ``c1_valid`` left out
of the blocks in flight, bit 0 of the stack top index in the stop step, the
walker's window data loaded on every request, and the gate of result-buffer
entry 2.

Placement
---------

``make place THREADS=4`` (synthesis and placement, about 6 minutes) and
``make walker-ends`` ran on ``c520cd0``. Synthesis gives 145,787 cells
(47,291 registers) and meets the clock by 22 ps in its layout estimate. The
placed block passes ``make check-floorplan``:

::

    ok:   utilization 61.8% (cells 30169 um2, SRAMs 25281 um2, core 89785 um2)
    ok:   SLVT cells 14265 of 165166 (8.6%)

The block's worst end at placement is in a lane, fed from the walker's
operation register:

::

    worst slack max -14.2
    tns max -30.4
    gen_lane[2].u_lane.s1_first[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  804.91  819.13  -14.22 (VIOLATED)
    u_walker.u_issue.rx_credit[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  804.70  796.07    8.63 (MET)

The walker's worst end runs from the one-hot next pointer through the entry
select, the take logic and the receive cut into the receive credit. Worst
ends of each group at placement, in ps, against the last placement of the
long path change (Walker, Timing):

.. list-table::
   :header-rows: 1

   * - end group
     - long paths (``c6fa33a``)
     - both changes (``c520cd0``)
   * - synthesized cells (registers)
     - 140,787 (46,610)
     - 145,787 (47,291)
   * - placed utilization
     - 60.8%
     - 61.8%
   * - issue stage, element count
     - +61.2
     - +121.0 (``issue_count[3]``)
   * - issue stage, credits and head
     - +35.5 (``head_addr``)
     - +8.6 (``rx_credit[10]``); ``queue_count`` +11.4, ``res_credit`` +19.7,
       ``head_addr`` +20.3
   * - issue stage, early read registers and issue register
     -
     - +15.0 (``iss_early_valid[2]``), +18.6 (``early_lanes[1]``)
   * - ``w_reps``
     - +40.3
     - +16.5
   * - ``w_instance``
     - +41.0
     - +18.0
   * - ``w_block``
     - +38.1
     - +16.7
   * - ``w_next``
     - +42.0
     - +17.8
   * - other working level registers
     - +36.5 (``w_stride``)
     - +13.6 (``w_groups[20]``)
   * - saved levels
     - +53.4
     - +31.9
   * - ``u_store.product``
     - +45.8
     - +23.6
   * - field prefetch
     - +34.4
     - +25.2
   * - displacement prefetch
     - +63.6
     - +30.8
   * - walker
     - +34.4
     - +8.6
   * - block
     - +31.4 (lane)
     - -14.2 (lane)

The walker is 26 ps short of the long path change's +34.4 ps, and the block
misses by 14.2 ps in a lane, so this placement was not routed.

Cause
-----

The logic of the issue stage grew by about one select. The two walker
netlists were synthesized alone (``make synth-walker``) and timed by cell
delays only, without wires (``make walker-gate-ends``):

.. list-table::
   :header-rows: 1

   * - figure
     - long paths (``ddb7f91``)
     - both changes (``c520cd0``)
   * - walker alone, cells (registers)
     - 30,034 (11,068)
     - 32,339 (11,377)
   * - walker alone, worst end with the wire estimate
     - -22.4, ``u_store/g_entry[1].data[126]``
     - -23.2, ``u_issue/res_credit[5]``, from ``early_ready``
   * - cell delays only, issue stage worst end
     - +97.8 (``head_units[4]``)
     - +91.9 (``head_addr[9]``)
   * - cell delays only, result credit
     - +100.0
     - +103.1
   * - cell delays only, receive credit
     - +105.7
     - +120.8
   * - cell delays only, early read registers
     -
     - +111.6 (``early_take[1]``)

By cell delays, the issue stage's worst end lost 5.9 ps, about one 2-to-1
select. With the synthesis wire estimate the issue stage now leads the
walker alone, where the long path change left the store entry in front. On the
placed block, though, ends that the merge does not touch lost as much as the
issue stage. The working level registers, the saved levels and the product
all fell by 21 to 24 ps, and the lanes by 45 ps, at a utilization one point
higher. We read most of the loss as this placement's. The walker notes found
the same spread over earlier placements of one RTL, but a single placement
cannot separate the two causes.

Not run
-------

- The tree, routing and GDS (``make gds``), ``make check-final``, ``make
  check-clock-final`` and ``make equiv-final`` were not run, because the
  placement missed the condition for them. There are therefore no routed
  setup or hold figures, no clock insertion or skew at SS or FF, no hold
  cell count, final utilization, final cell count or router marker count for
  the merged RTL.
- No second placement, and no placement with the repair aimed higher, was
  made.
- Sign-off's other checks, the gate-level benches, the four-state check and
  the scan shift were not run on this RTL.
- ``c1_valid`` left out of the blocks in flight survives, and stands as a
  miss. The reason is given in the verification notes (Mutants).
- The early read change is still under design review. A later fix to it
  will need this merge redone, with the early limit's select kept after
  the tail-length index.
