Read planner for bank collisions (first attempt at R2-3)
========================================================

Design review case R2-3 asks that blocks of eight or more elements give eight
elements a cycle at any gap. The frozen expand stage gives up the rest of a
cycle after a bank collision, so fp64 blocks of 9 and 12 at a gap of 31 words
run at 4.5 and 6.0 elements a cycle (goals ``bench_rate_op1`` and
``bench_rate_op3``, pending).

Scheme
------

In-order windows of eight elements can never avoid the collision: with blocks
of 9 at a gap of 31 words, the last element of one block and the first of the
next sit in one bank at two rows in every window. The first attempt keeps
element order on the issue bus and moves the colliding reads in time instead.
A read planner after the expand stage reads a colliding word one cycle early,
on a bank that the issue before leaves free, and the crossbar holds it in a
slot until its lane's turn. The receive aligner and the packer see no change,
and gather latency from the planner's register stays at 5 cycles. The scheme
was written into the specification, the walker notes and the reference model
before the RTL, and then built in the expand stage, the stage buffer and the
crossbar.

The planner took fp64 blocks of 9 and 12 at a gap of 31 words to 8.00
elements a cycle, and the walker's own sweep of blocks of 8, 9, 12 and 16 at
every gap left four cases under 8 (fp64 blocks of 9 at gaps 25 to 27, 5.14 to
6.00, and fp32 blocks of 9 at gap 29, 5.59). It added 7,432 cells to the
synthesized block, and the expand loop's receive and result credit paths ended
30 to 45 ps later than on the frozen RTL in the whole-block synthesis.

Review
------

The change was reviewed against the requirement by running the reference
model, the unit benches and the top-level bench on the frozen RTL and on the
change, with block lengths 1 to 24 at every gap from 0 to 31 words, fp64 and
fp32 blocks at 0 and 4 modulo 8, reduces, split 64-bit pieces, errors, resets
and back-pressure at the cycle of an early read. Data, element order, end
markers and error codes were right in every run. The rates were not:

.. list-table::
   :header-rows: 1

   * - case (64 blocks, COPY)
     - frozen RTL
     - read planner
   * - fp64 blocks of 9, gap 25 words
     - 7.20
     - 5.14
   * - fp64 blocks of 9, gap 26
     - 6.70
     - 5.54
   * - fp64 blocks of 9, gap 27
     - 6.00
     - 6.00
   * - fp32 blocks of 9, gap 29
     - 6.78
     - 5.59
   * - fp32 blocks of 12 from 4 modulo 8, gap 28
     - 8.00
     - 6.10
   * - fp64 blocks of 7, gap 25
     - 7.00
     - 4.07

Of 1,056 cases with blocks of 8 or more, 42 stayed under 7.9 elements a
cycle and 31 were slower than on the frozen RTL. Three causes were found:

- A third row in one bank within two issues has no free bank to be read from
  early.
- Two 4-byte elements that share a word open that bank at the same row in both
  issues, so the held word can never ride with the issue before, and the
  planner spends a cycle of early reads alone.
- When the early reads do not fit the issue before, the planner spends a whole
  cycle, where the frozen pack limit lost only the colliding lanes.

The review also found that no test sees a fill write taken in a bank that an
early read uses (a planted fault passed every bench), that the committed
error, reset and fill runs never meet an early read, that a starved fill word
cost twice the walker cycles, and that every operation took two more cycles
from start to its first result beat.

Outcome
-------

The change did not land: the RTL stays at the frozen expand stage, and both
goals stay pending. A model of the planner with the two fixes below left no
case slower than the frozen RTL and took fp64 blocks of 9 at a gap of 25
words to 7.48, and reading two or three issues ahead left 5 and 2 cases under
7.9. These are model figures, not RTL.

- Hold the tail lane when the issue before reads the same word, and let the
  head lane read its bank.
- Fall back to the frozen pack limit where the early reads do not fit.
