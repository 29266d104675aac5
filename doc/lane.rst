Reduction lane
==============

Each lane (``dte_lane``) combines one gathered element ``a`` with one received
element ``b``. It takes its operands from the operand registers at edge 5 and
holds its result in its own output register at edge 10. There are five
register stages for every operator and the lane never stalls, so
``out_valid`` and ``out_wide`` are ``in_valid`` and ``in_wide`` five edges
later.

We decode ``cfg_op`` and ``cfg_etype`` in stage 1 and carry the decoded
control down the pipe with the data. The lane is therefore correct even if the
operator changes from one element to the next, although the walker holds it
for a whole operation.

Only the floating-point sum needs all five stages. Every other result is
finished in stage 1 and then rides through the same registers that carry the
adder's operands, with a pass flag in each stage. The fp32 and fp64 sums share
one datapath: an fp32 operand is unpacked with its fraction at the top of the
52-bit field, and only the rounding position and the final packing differ.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
     - levels
   * - 1
     - 6
     - decode, one 64-bit subtraction that orders signed integers and float
       magnitudes (or the integer sum), bitwise results, NaN and infinity
       cases, choice of min or max, exponent difference
     - 15
   * - 2
     - 7
     - swap so the larger magnitude comes first, unpack both operands, align
       the smaller significand with guard, round and sticky bits, shift limit
       for subnormal results
     - 13
   * - 3
     - 8
     - 57-bit significand add or subtract
     - 18
   * - 4
     - 9
     - leading-zero count and left shift, or a right shift by one on a carry,
       exponent update, zero detection
     - 17
   * - 5
     - 10
     - round to nearest even, overflow to infinity, packing, output register
     - 9

The levels are the cells on the worst path of each stage in a build for speed
with the slow LVT libraries, with 60 ps of input delay on the ports. That
build closes at about 526 ps by synthesis' estimate. The build for area that we
expect at integration meets 855 ps with a few picoseconds to spare, and stage 1
is then the longest, from ``cfg_etype`` through the exponent difference.

The larger operand is always the minuend, so the stage 3 difference is never
negative. The comparison in stage 1 uses the whole exponent and fraction, so
equal exponents need no second compare.

Stage 4 must not shift a result below the smallest normal exponent. We set a
marker bit at the position of the largest allowed shift before the
leading-zero count, so the count stops there and the result stays subnormal.
A subnormal result then has an exponent of one and no hidden bit, and stage 5
packs it by clearing the low exponent bit. The rounding increment is added to
the packed exponent and fraction, so a carry out of the fraction moves the
exponent up, to infinity at the top of the range.

Results
-------

Results follow the host reference of the interface document (Host reference).
A 4-byte result always has bits 63:32 zero, even where ``b`` has upper bits
set. A ``COPY`` passes ``in_a`` unchanged at either size. Bitwise operators on
a floating-point type never reach the lanes because the operation is rejected
at start, and the lane then simply returns the bitwise result.

Clock gating and reset
----------------------

Each stage has its own ``dte_clock_gate``, enabled by the valid bit entering
that stage or by ``rst``, with ``test_enable`` from the port. The valid bits
run on the free clock with a synchronous reset. The data registers of stages 1
to 4 have no reset, because nothing reads them without a valid bit. The output
register clears to zero in reset.

Area
----

One lane is about 3,850 cells in the slow LVT libraries, 516 of them
registers. The generic count of one lane after a plain synthesis is 5,292
cells. Sharing the datapath for fp32 costs about 210 cells (4% of the area)
against a lane with fp64 alone, which is far less than a second adder, shifter
and rounder.

Verification
------------

The unit bench (``dte_lane_tb``) reads its vectors from
``build/lanes/lane_vectors.hex``, or from the file given by ``+vectors=``.
The generator ``tb/unit/dte_lane_vectors.c`` computes every expected result
with SSE2 scalar instructions under the default ``MXCSR``, and must be built
with ``-O2 -msse2`` and no host-specific tuning. It is run as
``dte_lane_vectors OUTPUT SEED`` and writes 236,704 vectors in a shuffled
order:

- every pair of 28 special values for each float format and each of sum, min
  and max (signed zeros, infinities, quiet and signalling NaNs with payloads,
  smallest and largest subnormals and normals);
- 60,000 random sums and 16,000 random compares for each float format, with
  the second operand mostly placed near the first for cancellation, exact
  ties, alignment past the guard bits, overflow and subnormal results;
- 6,000 vectors for each integer operator and size, with the extremes;
- 8,000 copies of both sizes.

The bench leaves random idle cycles, drives noise while ``in_valid`` is low,
forces the clock gates open for an eighth of the run, checks that every
result comes out exactly five edges after its operands, and ends with a reset
while elements are in flight. The kit's clock gate model is a latch, and its
latch warning is waived for that file alone in
``tb/unit/dte_lane_waiver.vlt``.
