Read planner for bank collisions (second attempt)
=================================================

Design review case R2-3 asks that blocks of eight or more elements give eight
elements a cycle at any gap. Before the read planner the expand stage gave up
the rest of a cycle after a bank collision, and fp64 blocks of 9 and 12 at a
gap of 31 words ran at 4.5 and 6.0 elements a cycle (goals
``bench_rate_op1`` and ``bench_rate_op3``). The first attempt (run record,
Read planner for bank collisions) met both goals but left 42 of 1,056 cases
under 7.9 and ran 31 of them slower than the frozen expand stage. This attempt
keeps its early reads into crossbar hold slots and answers the three causes
the review found. The change, its sweep generator and its rate script stand on
branch ``rates2`` (head ``fd1aea3``), outside release 1.0, and the commits
named below are on that branch.

Scheme
------

We kept element order on the issue bus and the read planner after the walker,
and changed what the expand stage packs and what the planner holds:

- The expand stage packs the head of a block behind a tail only as far as the
  early reads are sure to fit beside the issue before. The units of one block
  lie in consecutive words, so a held head word can only meet the issue
  before at a third row through the block before the tail's block, when the
  tail's block has fewer than eight units ahead of the tail. The block checks
  keep the tail words of the two blocks before and stop the pack in front of
  such a head unit, or at the first collision behind a tail that is a whole
  block. Everywhere else the limit is the frozen one.
- When the issue before reads the word of lane 0 (two 4-byte units sharing a
  word across an issue boundary), the planner holds the lanes of that word
  and lets the head unit read its bank in its own cycle. The early read of
  that word is the issue before's own read.
- A starved fill word reaches the planner directly. Its issue register is
  loaded empty at once, and the walker's issue in flight waits in the skid
  register.

The planner's own check stays, so an early read that meets the issue before
still costs a cycle of early reads alone, but no walk of a vector of leaves
reaches it. We did not build the look-ahead of two or three issues. It would
need a second set of hold slots, since the early reads of the issue between
use the same slots, and a second look-ahead register. The scheme went into
the specification, the walker notes and the reference model first
(``46fd007``), then into the RTL (``e2c079b``, ``0953c93``, ``38e0c1a``).

Rates
-----

The sweep sets (``model/gen_cases.py --sweep``) hold blocks of 8 to 17 and 24
at every gap from 0 to 31 words, fp64 from 0 and fp32 from 0 and 4 modulo 8,
64 blocks each. They were run in the top-level bench on this scheme
(``38e0c1a``), on the first attempt (``a2ea516``) and on the RTL before the
planner (``ead2083``), and ``scripts/sweep_rates.py`` reads the logs. The
rate is elements over the cycles from the first to the last result beat, as in
the rates run. The first attempt's counts match the review's.

.. list-table::
   :header-rows: 1

   * - 1,056 cases with blocks of 8 or more
     - frozen expand stage
     - first attempt
     - second scheme
   * - under 7.9 elements a cycle
     - 104
     - 42
     - 14
   * - slower than the frozen expand stage
     -
     - 31
     - 0

Every case in which the three differ, and every case under 7.9:

====  ====  ======  ====  ======  =============  =============
type  base  blocks  gap   frozen  first attempt  second scheme
====  ====  ======  ====  ======  =============  =============
fp32     0       9   29     6.78           5.59           7.29
fp32     0       9   30     6.06           8.11           8.11
fp32     0       9   31     6.06           8.11           8.11
fp32     0      10   29     6.74           6.74           7.53
fp32     0      10   30     6.74           8.10           8.10
fp32     0      10   31     5.04           8.10           8.10
fp32     0      11   29     7.41           6.90           7.41
fp32     0      11   30     6.34           8.09           8.09
fp32     0      11   31     5.54           8.09           8.09
fp32     0      12   29     7.25           8.08           8.08
fp32     0      12   30     6.05           8.08           8.08
fp32     0      12   31     6.05           8.08           8.08
fp32     0      13   29     7.11           8.08           8.08
fp32     0      13   30     6.55           8.08           8.08
fp32     0      13   31     6.55           8.08           8.08
fp32     0      14   29     7.06           8.07           8.07
fp32     0      14   30     7.06           8.07           8.07
fp32     0      14   31     7.06           8.07           8.07
fp32     0      15   29     7.56           8.07           8.07
fp32     0      15   30     7.56           8.07           8.07
fp32     0      15   31     7.56           8.07           8.07
fp32     0      17   29     7.30           8.06           8.06
fp32     0      17   30     6.84           8.06           8.06
fp32     0      17   31     6.84           8.06           8.06
fp32     4       9   28     8.00           4.61           8.00
fp32     4       9   29     6.78           4.61           7.29
fp32     4       9   30     6.06           5.70           8.11
fp32     4       9   31     6.00           6.78           8.11
fp32     4      10   28     8.00           5.12           8.00
fp32     4      10   29     6.74           5.12           7.53
fp32     4      10   30     6.04           5.87           8.10
fp32     4      10   31     5.04           6.81           8.10
fp32     4      11   28     8.00           4.99           8.00
fp32     4      11   29     7.33           4.99           7.41
fp32     4      11   30     6.29           5.97           8.09
fp32     4      11   31     5.54           6.83           8.09
fp32     4      12   28     8.00           6.10           8.08
fp32     4      12   29     6.92           6.10           8.08
fp32     4      12   30     6.05           6.10           8.08
fp32     4      12   31     6.05           8.08           8.08
fp32     4      13   28     8.00           5.27           8.00
fp32     4      13   29     7.11           5.55           8.08
fp32     4      13   30     6.55           6.16           8.08
fp32     4      13   31     6.55           6.99           8.08
fp32     4      14   28     8.00           5.67           8.07
fp32     4      14   29     7.06           5.67           8.07
fp32     4      14   30     7.06           6.27           8.07
fp32     4      14   31     7.06           7.06           8.07
fp32     4      15   28     8.00           5.52           8.07
fp32     4      15   29     7.56           5.75           8.07
fp32     4      15   30     7.56           6.36           8.07
fp32     4      15   31     7.56           7.11           8.07
fp32     4      17   28     8.00           5.73           8.06
fp32     4      17   29     7.30           5.98           8.06
fp32     4      17   30     6.84           6.55           8.06
fp32     4      17   31     6.80           7.25           8.06
fp64     0       9   25     7.20           5.14           7.48
fp64     0       9   26     6.70           5.54           7.48
fp64     0       9   27     6.00           6.00           7.48
fp64     0       9   28     6.00           8.00           8.00
fp64     0       9   29     6.00           8.00           8.00
fp64     0       9   30     6.00           8.00           8.00
fp64     0       9   31     4.50           8.00           8.00
fp64     0      10   25     7.44           5.71           7.44
fp64     0      10   26     6.67           6.67           7.44
fp64     0      10   27     6.67           8.00           8.00
fp64     0      10   28     6.67           8.00           8.00
fp64     0      10   29     5.98           8.00           8.00
fp64     0      10   30     5.00           8.00           8.00
fp64     0      10   31     5.00           8.00           8.00
fp64     0      11   25     7.33           6.29           7.65
fp64     0      11   26     7.33           6.77           7.33
fp64     0      11   27     6.58           8.00           8.00
fp64     0      11   28     6.29           8.00           8.00
fp64     0      11   29     5.50           8.00           8.00
fp64     0      11   30     5.50           8.00           8.00
fp64     0      11   31     5.50           8.00           8.00
fp64     0      12   25     7.46           8.00           8.00
fp64     0      12   26     7.18           8.00           8.00
fp64     0      12   27     6.62           8.00           8.00
fp64     0      12   28     6.00           8.00           8.00
fp64     0      12   29     6.00           8.00           8.00
fp64     0      12   30     6.00           8.00           8.00
fp64     0      12   31     6.00           8.00           8.00
fp64     0      13   25     7.43           7.43           7.78
fp64     0      13   26     7.05           8.00           8.00
fp64     0      13   27     6.50           8.00           8.00
fp64     0      13   28     6.50           8.00           8.00
fp64     0      13   29     6.50           8.00           8.00
fp64     0      13   30     6.50           8.00           8.00
fp64     0      13   31     6.50           8.00           8.00
fp64     0      14   25     7.53           8.00           8.00
fp64     0      14   26     7.00           8.00           8.00
fp64     0      14   27     7.00           8.00           8.00
fp64     0      14   28     7.00           8.00           8.00
fp64     0      14   29     7.00           8.00           8.00
fp64     0      14   30     7.00           8.00           8.00
fp64     0      14   31     7.00           8.00           8.00
fp64     0      15   25     7.50           8.00           8.00
fp64     0      15   26     7.50           8.00           8.00
fp64     0      15   27     7.50           8.00           8.00
fp64     0      15   28     7.50           8.00           8.00
fp64     0      15   29     7.50           8.00           8.00
fp64     0      15   30     7.50           8.00           8.00
fp64     0      15   31     7.50           8.00           8.00
fp64     0      17   25     7.56           8.00           8.00
fp64     0      17   26     7.25           8.00           8.00
fp64     0      17   27     6.80           8.00           8.00
fp64     0      17   28     6.80           8.00           8.00
fp64     0      17   29     6.80           8.00           8.00
fp64     0      17   30     6.80           8.00           8.00
fp64     0      17   31     5.67           8.00           8.00
====  ====  ======  ====  ======  =============  =============

The 14 cases under 7.9 are blocks of 9 to 13 fp64 elements at a gap of 25 or
26 words (9 also at 27), and blocks of 9 to 11 fp32 elements at a gap of 29
words. In each, a head unit meets both the tail and the block before the
tail's block in one bank, so the expand stage stops as the frozen stage did.
The reference model gives 15 (it also has fp32 blocks of 9 from 4 modulo 8 at
a gap of 28 at 7.89, where the bench measures 8.00).

In the rates run of ``38e0c1a`` the goals' operations give:

.. list-table::
   :header-rows: 1

   * - operation
     - before the planner
     - first attempt
     - second scheme
   * - op0, fp64 blocks of 9, stride 16 words
     - 8.000
     - 8.000
     - 8.000
   * - op1, fp64 blocks of 9, gap 31 words
     - 4.500
     - 8.000
     - 8.000
   * - op2, fp64 blocks of 12, stride 16 words
     - 8.000
     - 8.000
     - 8.000
   * - op3, fp64 blocks of 12, gap 31 words
     - 6.000
     - 8.000
     - 8.000

Of the 256 sweep operations of the rates run, op62 to op64 (fp64 blocks of 9
at gaps 25 to 27) give 7.481 and op194 (fp32 blocks of 9 at gap 29) 7.291,
each above its floor of 97% of the model's rate.

Tests
-----

``make test`` passes on ``77e87e9``: the model (5,895 checks), every unit
bench, the gather bench (``FIGURE gather_latency_cycles 5``) and the thirteen
runs of the top-level bench. The review's test gaps are closed as follows.

- Fill word and early read in one bank. The gather unit bench now drives
  early reads beside the fill traffic and checks ``fill_wr_done`` and the
  bank writes against the banks that lanes and early reads use. It counts
  110 word-cycles in which a fill word yielded to an early read alone. A copy
  of the stage buffer that leaves the early reads out of the fill block
  fails it with 416 errors (first: ``fill word 4 done 1 with valid 1`` at
  cycle 8888). The copy is not in the RTL.
- Error, reset and fill runs. The errors set adds a ``RANGE`` and an
  ``RX_SHORT`` inside blocks of 9 at a gap of 31 words, the resets set a
  ``COPY`` and a ``SUM`` of such blocks, the fill set two colliding reads. A
  probe bound into the RTL runs prints the planner's counts: 21 cycles with
  early reads in the error run, 10 in each reset run, 8 in each fill run.
- Starved fill word. The walker bench checks that the planned bus carries no
  lane and no early read in the cycle after ``fill_starved`` (26 starved
  cycles with an issue waiting in the planner), and a planner without its
  starve input fails it. The fill set now reads 96 fp64 blocks of 8 at a
  stride of 32 words, which hold banks 0 to 7, and a new run
  (``+set=fill +fill_traffic +seed=6``) sends fill traffic without stream
  gaps, so that fill words for those banks starve (3 runs of 2 cycles). The
  operation takes 101 cycles from first to last result beat before the
  planner, 107 with the first attempt and 101 with this scheme. A trial with
  180 blocks and seed 5 gave 193, 207 and 195 cycles (8 starved runs).
- Planner alone. The walker's pack limit keeps every walk from an early read
  that meets the issue before, so the walker bench drives a second planner
  with random walk issues of two runs of words over four rows (16,884
  issues, 278 walker holds, 458 cycles of early reads alone). This run found
  a fault in the first RTL of this scheme: a starved cycle that fell on a
  due cycle of early reads alone stalled the planner twice for one walker
  pause, and the skid register took a second issue over the first (``lane 0
  word 0048 out of order, 001d expected``). The planner now raises its hold
  once more in that case (``0953c93``), and the model raises on a skid
  overrun. Its random walks with colliding gaps lost units in 6 of 600 walks
  under the old rule.
- Four states. ``make four-state`` passes on the RTL of ``38e0c1a``, with the
  resets set's new colliding operations.
- Start to the first result beat. The two planner registers stay, so every
  operation takes two cycles more: 21 to 121 cycles in the operations run,
  19 to 119 before the planner. The specification gives the figure (Gather
  pipeline).

Cells and timing
----------------

Synthesis at SS, three threads. Unit-alone runs use the unit constraints,
the walker alone its own (walker notes, Timing).

.. list-table::
   :header-rows: 1

   * - figure
     - before the planner
     - first attempt
     - second scheme
   * - whole block, cells (registers)
     - 136,294 (44,942)
     - 142,724 (45,806)
     - 145,819 (46,047)
   * - whole block, margin by the layout estimate
     - 13 ps
     - 9 ps
     - 7 ps
   * - walker alone, cells, worst end
     - 27,051, -16.7 ps
     - 25,688, -8.3 ps
     - 28,422, +1.9 ps
   * - read planner alone, cells, worst end
     -
     - 4,166, +19.1 ps
     - 4,443, +22.3 ps
   * - crossbar alone, cells
     - 11,237
     - 14,050
     - 14,050 (unchanged)
   * - stage buffer alone, cells
     - 11,181
     - 11,700
     - 11,700 (unchanged)

The scheme adds 9,525 cells to the block, against 6,430 for the first
attempt in the same runs. The walker carries 2,734 more than in the first
attempt (the frozen collision check back, the tail words of the older block
and their registered compares), and the planner 277 more. The aim of fewer
added cells is not met.

In the walker alone every end of the expand loop now meets, and none is later
than before the planner but ``head_units`` (+6.4 ps, +9.8 before). The first
RTL of this scheme ended the pack limits at -43.8 ps, and moving the older
block's compares one stage earlier (``38e0c1a``) took them to +34.0 ps. The
walker notes (Timing) list the ends.

In the whole-block synthesis the timer's slacks before repair, at the ends of
the expand loop (worst of each register group, ps):

.. list-table::
   :header-rows: 1

   * - end
     - before the planner
     - first attempt
     - second scheme
   * - ``rx_credit``
     - -189.9
     - -108.2
     - -134.3
   * - ``res_credit``
     - -209.4
     - -95.5
     - -137.0
   * - ``head_units``
     - -223.5
     - -140.3
     - -127.5
   * - ``head_addr``
     - -208.4
     - -163.0
     - -138.8

These figures move by tens of picoseconds from one netlist to the next. The
credit ends are later than with the first attempt by 26 and 41 ps and earlier
than before the planner. No layout was made.

Sign-off
--------

We ran ``signoff run signoff/taniwha_dte.toml --only
bench,coverage,mutants,goals -j 3`` once, on commit ``e4a9f85`` (the RTL of
``38e0c1a`` with the two rate rows gone from the pending list). It ended
SIGNOFF FAIL on the goals check alone, which asks for the die area of a
layout that this run does not make:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 223 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  mutants      2 of 2 items passed, 1281 s
           note: survivor 97 (control): rtl/dte_read_planner.v:137: 'ahead_word[13*i+5 +: 8] != walk_word[13*j+5 +: 8]' inverted, in the logic of u_planner.walk_meet
           note: survivor 101 (control): rtl/dte_read_planner.v:138: the value after 'if (ahead_lane_valid[i] && !ahead_held[i]) begin' stuck at 0 in 'walk_meet = 1'b1;', in the logic of u_planner.walk_meet
   ERROR goals        6 of 7 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - goals ``bench_rate_op0`` to ``bench_rate_op3``
     - 8 each (at least 7.9), passed
   * - goal ``bench_rate_op4``
     - 1.018 (at least 1), passed
   * - goal ``bench_throughput_gbps``
     - 74.85 (at least 74.8), passed
   * - goal ``die_area_um2``
     - no figure without a layout
   * - lines, branches
     - 98.9%, 96.4% (99.5% and 98.6% before the planner)
   * - mutants, all and control
     - 28 of 30 (2 proved equivalent, 2 set aside), 16 of 20

The lines and branches not covered are mostly the planner's skid register and
its cycle of early reads alone, which no walk reaches, and the starve path,
which no run of that commit reached. The fill run without stream gaps that
starves fill words came after the sign-off run (``77e87e9``). The two planner
survivors are answered in the verification notes (Mutants): no walk reaches
the check, and the walker bench's planner-alone run catches both. The bench
runs took 45 s against the 40 s that sign-off asks for, most of it in the
rates set with its 256 sweep operations.

Open points
-----------

- 14 of the 1,056 cases stay under 7.9 elements a cycle, so design review
  case R2-3 stays open and its row is unchanged. A look-ahead of two issues
  with a second set of hold slots is the next step, and the review's model gave 5
  and 2 cases left for two and three issues.
- The scheme adds more cells than the first attempt.
- The planner's check against the issue before, its hold and its cycle of
  early reads alone are reached only by the planner-alone run of the walker
  bench, not by any walk. Sign-off's mutants 97 and 101 survive in them, and
  the coverage of lines and branches fell to 98.9% and 96.4%.
- The bench runs take 45 s together, above sign-off's 40 s.
- The sign-off goals check cannot pass without a layout (``die_area_um2``).
- Every operation takes two cycles more from ``start`` to its first result
  beat.
- The sweep sets (12 MB) are not kept in ``tests/cases``. The generator
  writes them on request.

Trial layout
------------

The flow of the release built a layout of ``6d1711d`` on six threads
(``make gds``, 21.5 minutes). The routed repair stage ended at +9.1 ps of
setup and +4.2 ps of hold in the flow's own report. The own checks on the
final layout:

.. code-block:: text

   ok:   utilization 63.5% after the tree and repairs (cells 31736 um2, SRAMs 25281 um2, core 89785 um2)
   ok:   SLVT cells 18853 of 180140 (10.5%)
   ok:   16 chains of 2877 to 2878 flops, enable through its tree
   FAIL: slow core_clk: 45992 sinks, latency 349.4 to 396.0 ps, skew 46.6 ps, SRAMs 355.4 to 373.5 ps, earliest SRAM +6.0 ps from the earliest flop; u_stage_buffer.gen_bank\[9\].read_data\[33\]$_DFF_P_ is over the 380.0 ps insertion limit

The clock tree's latest pin came 29 ps later than on layout N, over the
380 ps limit, and final utilization rose from 62.1% to 63.5%. No sign-off
check ran on this layout.

Design review
-------------

The change was reviewed against the requirement with the top-level bench,
the walker, gather and gather unit benches, on this RTL and on the frozen
RTL: COPY sweeps of fp64 and fp32 blocks of 1 to 24 from 0 and 4 modulo 8 at
every gap (5,120 operations), 520 reduces, 3,150 random colliding types with
errors, late receive, stream gaps and fill traffic, 140 descriptor errors and
288 resets around early reads. Data, element order, end markers and error
codes were right in every run. The review found:

- Struct copies that the new pack limit makes slower than the frozen stage,
  because it packs a field's short tail with the whole next field and the
  block queue runs dry for a cycle. A struct of fp64 arrays of 4 and 9 at
  one offset, 4 instances, gives 5.78 elements a cycle against 6.50.
- Reduces with no early read that are slower, because the receive aligner's
  claims follow the planner's bus two cycles later and the receive credit
  loop grew by two cycles (416 bytes of credit in flight against 480). 19 of
  250 random struct reduces were slower, 16 of them with no early read. A
  struct of fp64 arrays of 12, 14 and 10 gives 5.68 against 6.00.
- From the walker's issue to the lane operand is 7 cycles against 5 on the
  frozen RTL. The gather bench's 5 cycles count from the planner's register.
- The pack check's whole-block rule and its reach into the older block can be
  broken without any committed bench failing. A check that fails a walk
  which reaches the planner's hold would catch both.
- The planner's hold, its cycle of early reads alone and the raised hold are
  reached only by the planner-alone run. No committed top-level fill run has a
  fill word meet an early read, and the starved cycles fall in an operation
  with no early reads.
- Holding the other lanes of lane 0's word, beyond lane 0, is never
  exercised.
- A copy with mutant 97 (row compare inverted in the planner's check) fails
  the top-level rates run on its rate floor, where the verification notes and
  sign-off's draw say that no top-level run reaches it. This is not yet
  explained.

Outcome
-------

The change did not land: it is slower than the frozen stage in the cases
above, adds two cycles of latency, leaves 14 cases under 7.9, and its trial
layout failed the clock insertion limit. Both goals stay pending. This is the
second of three attempts at R2-3.
