Read planner, third attempt: early reads from the expand stage
==============================================================

Design review case R2-3 asks that blocks of eight or more elements give eight
elements a cycle at any gap. The frozen expand stage gives up the rest of a
cycle after a bank collision, so fp64 blocks of 9 and 12 at a gap of 31 words
ran at 4.5 and 6.0 elements a cycle (goals ``bench_rate_op1`` and
``bench_rate_op3``). Two read planners met both goals and did not land (run
records Read planner for bank collisions, first and second attempt). The
second one was rejected for struct copies and reduces slower than the frozen
stage, two more cycles from start to the first result beat, 14 sweep cases
under 7.9, logic that no test reached, 9,525 added cells and a trial layout
over the clock insertion limit. This attempt is on branch ``rates3``.

Scheme
------

Both planners sat behind the walker and needed a look-ahead register to know
the next issue, which cost the two cycles and moved the receive aligner's
claims two cycles later. The expand stage already knows the next issue. After
an issue, it is either the tail left in the head block or, after a pack, the
rest of the next block, and in both cases it packs with the block after it.
So the expand stage sends, with the current issue, early reads of the head
units that will meet that tail, into four crossbar hold slots (one for each
value of bank bits 1:0). In the pack those lanes are held and take their slot.
The pack then fills its lanes. When no early read went out, the pack stops at
the first meeting unit as the frozen stage did, so no issue is ever smaller
than the frozen stage's from the same state. The walker notes (Expand stage)
give the rules, and why the early words always fit beside the issue that
carries them:

- a cut issue (receive credit) sends none, so the next issue is known from
  the plan, and the early logic does not sit behind the credit compare;
- after a pack, no early word may fall in the run of banks of the head
  block's lanes (one bank asked for three rows within two issues);
- a 4-byte tail that starts in the upper half of the issue's last word holds
  that word instead, captured from the issue's own read.

The block checks' third stage stores, for each tail length, the head units
that meet it (28 bits an entry). No register is added to the issue bus or
the expand loop, whose only change is a 2-to-1 select between the stored
limit and the early limit, registered with the early reads. The scheme went
into the specification, the walker and gather notes and a cycle model of the
expand stage (``model/dte_expand.py``) first (``f91678d``), then into the RTL
(``6f4f270``).

.. list-table::
   :header-rows: 1

   * - cause of the second attempt's rejection
     - this attempt
   * - struct copies and reduces slower than the frozen stage
     - none slower in 7,265 operations of the second review's case sets, the
       1,056 sweep cases and the rates run (below)
   * - two more cycles from start to the first result beat
     - no register added; gather latency 5, walker's first issue 12 cycles
       after ``start`` as before, start write to first result beat unchanged
   * - 14 sweep cases under 7.9
     - the same 14 (not answered)
   * - logic no test reaches, two pack-check survivors
     - every line and branch reached by the top-level runs; five sign-off
       mutants in the new logic, all caught
   * - 9,525 added cells
     - 4,616
   * - trial layout over the 380 ps clock insertion limit
     - no layout made

Changes in the issue stage
--------------------------

Another branch is changing the issue stage's timing, so every change in
``rtl/dte_walker_issue.v`` is listed here:

- ports ``iss_read``, ``iss_held``, ``iss_early_valid[3:0]`` and
  ``iss_early_word[4*13-1:0]``, registered with the issue bus;
- the third block-check stage stores ``meet_mask`` (28 bits) with each queue
  entry, from the compares that form the pack limits;
- ``take_next`` takes ``early_take`` in place of the stored limit when
  ``early_ready`` is set (one select in the expand loop);
- the early read logic reads the queue's third entry (``second_pointer``)
  and ends in ``early_ready``, ``early_take``, ``early_lanes`` and the issue
  register, with ``left`` and ``last_lane`` sized from ``LANES``
  (``52316ea``). Nothing else in the stage changed.

Model
-----

``model/dte_expand.py --sweep`` runs both stages cycle by cycle, blocks
reaching the queue one a cycle, and checks every bank read, held lane and the
element order:

.. code-block:: text

   1056 cases; under 7.9: frozen 105, early reads 14; slower 0, faster 109

``--structs 1 9000`` and ``--structs 2 9000`` compare random struct walks:
3 of 9,017 walks with blocks one a cycle and 20 of 8,983 with random gaps
between blocks are one cycle slower, and 894 and 709 faster. In each slower
walk a pack took a whole short block and the next issue met the end of a
block before the walk had queued the one after it.

The 14 cases need one bank to give three rows within two issues. The early
reads that would help are of units that meet nothing in the next issue but
whose bank a later early read needs. A rate estimate in the model that reads
such units as well, looking ahead a given number of issues with four slots
(``--chains``), gives:

.. code-block:: text

   type  base  blocks  gap   depth 1  depth 2  depth 3  depth 4
   fp64     0       9   25      7.48     7.68     7.78     8.00
   fp64     0       9   27      7.48     7.48     7.48     7.48
   fp32     0       9   29      7.20     7.20     8.00     8.00
   fp32     4       9   29      7.20     7.20     7.89     7.89

With two issues ahead 10 of the 14 reach 7.9, with four 12. Depth 1 is not
the expand stage itself, which also holds shared 4-byte words (7.58 for fp32
blocks of 9 at a gap of 29). This is the next step for R2-3, and needs the
expand stage to plan the issues after the next one.

RTL
---

``make test THREADS=3`` passes on ``f3c94cf`` and on ``52316ea``, which only
sizes two lane fields from ``LANES`` so that 4 to 7 lanes lint clean as on
the frozen RTL (the rates run and the synthesized cell count are unchanged): the model (1,014 checks), the
unit benches and the thirteen top-level runs. The gather bench gives
``FIGURE gather_latency_cycles 5`` with 2,074 early reads and 1,876 held
lanes among its random issues. The walker unit bench checks every held lane
against a model of the slots. Its random types did not send a single early
read, since their blocks hold one to three elements, so it gained 120 random
types of leaf blocks of 5 to 16 at gaps that meet in a bank (``e2deabd``).
46 of them send early reads, and the bench counts 5,313 early reads and 6,479
held lanes in all, 1,632 of them the shared word of a 4-byte tail. Their
fp64 sums keep to at most 3,200 receive bytes, as the older random sums do,
because the bench reports receive bytes without the aligner's 12-beat limit
and the walker's 12-bit credit count wraps past 4,095 (a trial with up to
9,600 bytes failed 11 sums, every one after the credit passed 4,095). ``make four-state`` passes.
The new checks were seen to fail on copies of the RTL with a fault planted:

.. list-table::
   :header-rows: 1

   * - planted fault
     - check and first message
   * - early word with row bit 0 flipped
     - walker unit bench, 286 failures: ``held lane 1 word 0028, slot 0 has
       0008``
   * - check against the head block's banks after a pack turned off
     - walker unit bench, 36 failures: ``lane 1 and early read 2 read two rows
       of bank 10``
   * - held lane takes the slot of its bank bits 1:0 plus one
     - gather bench: ``lane 0: opa_data 00000000b24c6db3, expected
       00000000a2617d9e``
   * - row bit 3 of tail unit 3 stuck at 1 in the meet compare of head unit 2
     - ``corners`` run: ``result beat 477 of record at word 1938 differs``

``scripts/sweep_rates.py`` fails when a case is slower than the frozen stage
(seen with the two sets of logs swapped) and when a log is missing.

The four sweep sets were run in the top-level bench on this RTL and on the
frozen stage (RTL of ``f91678d``), and ``scripts/sweep_rates.py`` compares
them:

.. code-block:: text

   1056 cases; under 7.9: frozen 104, early reads 14; slower than frozen 0, faster 109

.. list-table::
   :header-rows: 1

   * - rates run operation
     - frozen
     - early reads
   * - op0, fp64 blocks of 9, stride 16 words
     - 8.000
     - 8.000
   * - op1, fp64 blocks of 9, gap 31 words
     - 4.500
     - 8.000
   * - op2, fp64 blocks of 12, stride 16 words
     - 8.000
     - 8.000
   * - op3, fp64 blocks of 12, gap 31 words
     - 6.000
     - 8.000
   * - op4 to op6, structs of two fp64 fields
     - 1.018
     - 1.018
   * - op7 to op262 (sweep), under 7.9
     - 20
     - 4 (op64 to op66, fp64 blocks of 9 at gaps 25 to 27, 7.481; op196,
       fp32 blocks of 9 at gap 29, 7.579)
   * - op7 to op262, slower than frozen
     -
     - 0 (22 faster)

The second review's case sets (random colliding types, filled-buffer types,
struct copies and reduces, reduce sweeps, walk errors, its slow-struct and
whole-block cases) were run plain on both RTLs with a copy of the bench that
also prints the cycles from the start write to the first result beat. Runs
with stream gaps were not compared, since their random streams part as soon
as one operation ends sooner.

.. list-table::
   :header-rows: 1

   * - case sets
     - operations
     - slower
     - faster
   * - 250 struct copies, 250 struct reduces
     - 500
     - 0
     - 25
   * - random colliding types, filled-buffer types
     - 3,000
     - 0
     - 674
   * - COPY and reduce sweeps, walk errors
     - 3,732
     - 0
     - 394
   * - slow-struct, whole-block and small cases
     - 33
     - 0
     - 0

The same case sets also passed with stream gaps, late receive packets and
fill traffic (6,140 operations of the random colliding, filled-buffer and
walk error sets), and the review's two reset sets passed in all four reset
modes. These runs check data, order, end markers and error codes, not rates.

The start write to the first result beat was equal in every operation before
the first one that ended sooner in its run. After that 186 operations differ
by one cycle either way (98 later, 88 earlier), because the management
clock's phase at the next start moves.

Cells and timing
----------------

Synthesis at SS, three threads:

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (``f91678d``)
     - early reads
   * - whole block, cells (registers)
     - 141,131 (46,486)
     - 145,747 (47,167)
   * - issue stage, crossbar, stage buffer
     - 5,915, 10,803, 6,758
     - 8,327, 12,728, 7,175
   * - margin by the layout estimate
     - 16 ps
     - 16 ps
   * - walker alone, cells, worst end
     - 30,241, -26.1 ps (``u_store/product``)
     - 32,661, -34.7 ps (``u_issue/g_queue[1].data[172]``)

The walker's worst end is now the block checks' pack limit, written into the
queue, whose compares also feed the stored masks (-9.8 ps before). Storing
each tail unit's mask and forming the union in the expand stage took it off
the list but put the issue register at -29.0 ps and cost 858 more cells in
the block, so it was not kept. No expand loop end is among the walker's 20
worst.

Sign-off
--------

``signoff run signoff/taniwha_dte.toml --only bench,coverage,mutants,goals
-j 3 --out build/so_rates`` on ``52316ea`` (25 minutes):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 1125 s
           note: survivor 14 (all): rtl/dte_fill.v:153: u_fill.rst stuck at 0 ...
           note: survivor 30 (all): rtl/dte_walker.v:675: u_walker.top_index[0] stuck at 0 ...
           note: survivor 101 (control): rtl/dte_result_buffer.v:95: u_result_buffer.rst stuck at 0 ...
   ERROR goals        8 of 9 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...

Goals ``bench_rate_op0`` to ``op3`` read 8 each, ``op4`` to ``op6`` 1.018
and the throughput 74.85 GB/s. ``die_area_um2`` needs a layout. Lines 99.7%
(1,352 of 1,356) and branches 99.0% (715 of 722), with none of the missed
points in the early read logic. Mutants 28 of 30 (2 proved equivalent, 2 set
aside) and 19 of 20 (1 proved equivalent), with the three survivors of the
release. Five mutants fell in the new logic and were caught (verification
notes, Mutants). A first run on ``f3c94cf`` gave the same results, and noted
that the bench runs took 42 s, over the 40 s that sign-off asks for. The
second run gave no such note. The two R2-3 rows left the pending list in
``f3c94cf``.

Design review
-------------

A design review of ``af9c4c7..fb934d5`` ran the top-level bench with probes
on this RTL and on the frozen stage, its own case sets (6,867 operations and
the 263 of the rates run on both, with gap, late receive, fill traffic and
reset variants) and eight planted faults. Data, order, end markers and error
codes were right in every case, and the start write to the first result beat
was equal. Its findings and what answers them (design review R2-3a to
R2-3f):

.. list-table::
   :header-rows: 1

   * - finding
     - answer
     - test
   * - four struct operations and two random struct copies end one cycle
       later than on the frozen stage, where the documents said none did
     - cause found, no rule that removes it; the exception is in the
       specification and the walker notes (Rates)
     - ``early`` set, run plain
   * - the clear of the early state at ``start`` is reached by no committed
       test
     - ``early`` set, reduces that end ``RX_SHORT`` while early reads wait
     - ``+set=early +late_rx=100 +gaps +seed=8``
   * - early reads on a cut issue are caught by the walker unit bench only
     - ``early`` set, colliding sums with late receive packets
     - the same run
   * - the early read term of the fill blocking is caught by the gather unit
       bench only
     - not reachable at top level with this bench (below)
     - gather unit bench
   * - a fill write to a word already read early is not stated as allowed
     - one sentence in the interface's Host fill section
     - none
   * - Rates table figures and the README's 14 cases do not match the benches
     - corrected
     - ``rates``, sweep sets

The six slower operations, run plain in the ``early`` set (cycles from the
first to the last result beat, frozen stage built from the RTL of
``af9c4c7`` with the same bench):

.. list-table::
   :header-rows: 1

   * - operation
     - frozen
     - early reads
   * - ``COPY`` and ``SUM`` fp32 struct {4 at 92, 6 at 144, 1 at 56, 9 at
       224}, extent 412, ``COUNT`` 13, ``BASE`` 0x8004
     - 49, 49
     - 50, 50
   * - ``COPY`` and ``SUM`` fp64 struct {4 at 88, 5 at 256, 1 at 256, 9 at
       328}, extent 544, ``COUNT`` 15
     - 65, 65
     - 66, 66
   * - ``COPY`` fp32 struct {3 at 68, 3 at 188, 1 at 64, 11 at 120}, extent
       328, ``COUNT`` 15, ``BASE`` 0x8004
     - 56
     - 57
   * - ``COPY`` fp64 struct {1 at 400, 2 at 112, 1 at 304, 9 at 16}, extent
       704, ``COUNT`` 7
     - 25
     - 26

The other 28 operations of the set run plain: none slower, 7 faster. An
issue trace of the first struct (a copy of the bench that prints the expand
stage's state each cycle, not committed) shows its last instance, cycles
from ``start``, head units and the units taken from the head and the next
block:

.. code-block:: text

   frozen        82  head 1  take 1+2
                 83  head 2  take 2+6  ends two blocks, the 1-element field queued
                 84  head 1  take 1+7
                 85  head 2  take 2+0
   early reads   82  head 1  take 1+4  ends two blocks
                 83  head 6  take 6+1  ends two blocks, the 9-element field not queued
                 84  head register empty
                 85  head 9  take 8+0
                 86  head 1  take 1+0

The walk gives one block a cycle and the stage waits on it, so the cycle in
which the head register is empty is not won back. A model rule that holds
early reads back when the pack would take the whole next block and no block
follows it in the queue removed the one slower walk with blocks one a cycle
in 6,000 model walks, but left 6 slower walks with random gaps (7 without
it) and cost 15 faster walks, so the RTL was not changed.

Planted faults on copies of the RTL, with the committed bench:

.. list-table::
   :header-rows: 1

   * - planted fault
     - ``+set=early +late_rx=100 +gaps +seed=8``
     - other top-level runs
   * - early state cleared by reset only, not at ``start``
     - ``result beat 0 of record at word 138 differs`` (1 failure), at
       seeds 1 to 5 as well; also fails plain
     - all 13 pass
   * - ``!issue_cut`` removed from the early read condition
     - ``result beat 3 of record at word 525 differs`` (10 failures), at
       seeds 1 to 5 as well; plain passes
     - all 13 pass
   * - early read term removed from the stage buffer's fill blocking
     - passes, and so do the ``early`` set with fill traffic at seeds 6, 8
       and 11
     - all 13 pass; the gather unit bench fails (416 errors, ``fill word 4
       done 1 with valid 1``)

The third fault can not show at top level. The bench's fill traffic during an
operation writes random data only into words that no operation of the set
reads, and the set's own words with the values they hold, and a case's fill
packets go out only between operations, so a lost fill write leaves every
result as it was. The ``rates`` run with fill traffic (seed 3) fails with
the fault at a floor (7.758 against 7.760), but it fails there on the RTL as
committed too, because the fill traffic slows it, so it is no case for this
either.

The walker unit bench counts 5,313 early reads and 6,479 held lanes. The
message of ``e2deabd`` gives 5,025 and 6,148, and is left as it is.

The review also confirmed the 14 sweep cases under 7.9, which have no
sign-off goal since the two R2-3 goals left the pending list, and the
walker's worst end alone at -34.7 ps (``u_issue/g_queue[1].data[172]``).
Both stay open.

``make test THREADS=3`` passes on ``372e9ad``: the model (1,023 checks,
1,014 before the ``early`` set), the unit benches and the fourteen top-level
runs, with the same figures as before (gather latency 5, rates op0 to op3
8.000, op4 to op6 1.018, 74.85 GB/s).

``signoff run signoff/taniwha_dte.toml --only bench,coverage,mutants -j 3``
ran twice, on ``e1c2276`` with 66 operations in the ``early`` set and on
``372e9ad`` with the 34 it holds now (out folders ``build/so_review`` and
``build/so_review2``, 25 minutes each). The second gave:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 200 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 1122 s

Both runs gave lines 99.7% and branches 99.0%, as before, and mutants 28 of
30 (2 proved equivalent, 2 set aside) and 19 of 20 (1 proved equivalent),
with the same three survivors. In the second run two mutants were first
caught by the ``early`` run: a held lane that also reads its bank, and the
check against the head block's banks after a pack turned off.

The bench runs are over sign-off's 40 s note:

.. list-table::
   :header-rows: 1

   * - run
     - ``early`` run
     - the other thirteen
     - all
   * - ``e1c2276``, 66 operations
     - 2.7 s
     - 39.6 s
     - 42.3 s
   * - ``372e9ad``, 34 operations
     - 2.3 s
     - 38.3 s
     - 40.6 s

The ``early`` run takes 0.8 s in ``make test`` but 2.3 s in sign-off. The
other thirteen runs moved by more than that between the two runs (``corners``
6.2 and 7.3 s, ``rates`` 13.2 and 9.9 s), with another sign-off on eight jobs
running on the machine at the same time, so the note depends on the load as
much as on the new run.

Not run, and open
-----------------

- No layout, equivalence, gate-level bench or whole sign-off run. The
  clock insertion of the second attempt's layout is not answered.
- The 14 sweep cases under 7.9 remain (R2-3 stays open for them).
- The answer to the design review changed no RTL, so the sweeps, the rates
  comparison with the frozen stage and the review's case sets were not run
  again. Goals were not part of the last sign-off run.
- Six struct operations end one cycle later than on the frozen stage
  (Design review). The expand stage does not guarantee the frozen stage's
  cycles for every walk, and the bench has no check against it.
- The top-level runs never have a fill word wait for an early read alone or
  a starved cycle while early reads wait for their pack. The ``early`` run
  has end markers and cut issues while early reads wait. The gather unit
  bench (110 fill word-cycles yielded to early reads) and the walker unit
  bench (starved, stalled and cut issues) cover the rest.
- The bench runs sit at sign-off's 40 s: 42 s in the first run, under 40 s in
  the second.
- A held lane returns its word as read one issue early, so a fill write to
  that word between the two issues is not seen. The buffer must not be
  filled where an operation reads, as before.
- The walker alone ends 8.6 ps worse than before, at the block checks.
