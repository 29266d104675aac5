Performance
===========

Taniwha-DTE moves one 512-bit beat a cycle at its peak: eight 64-bit lanes at
855 ps give 74.85 GB/s on the result stream, and as much again on the receive
stream in a reduce. Whether an operation reaches that peak depends on its
datatype. The walker must find eight elements a cycle, and the gather crossbar
must read them from eight different banks of the staging buffer or from one
word of a bank.

Every figure below was measured by the testbench with ``make test`` on a clean
clone of commit ``ead2083`` (2026-12-24). The RTL, the benches and the cases of
that commit are those of layout N. Cycle counts rest on the project's own
simulation model of the SRAM macro, which returns a read one cycle after its
address, and figures in GB/s also rest on the 855 ps clock, which sign-off
meets with the macro's typical-only timing view and a 10% derate. Both kinds
are therefore estimates for the real macro.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - measured (estimate)
     - bench run
   * - throughput, long contiguous fp64 ``SUM`` with its receive stream
     - 74.85 GB/s, 512 result beats with 511 cycles from the first to the last
     - ``+set=workload``
   * - the same elements as a ``COPY``
     - 512 result beats with 511 cycles from the first to the last
     - ``+set=workload``
   * - gather latency, issue to lane operand, every bank and every lane
     - 5 cycles
     - gather bench
   * - gather with fill writes beside it
     - 2,000 issue cycles at full rate with 14,587 fill words written
     - gather bench
   * - walker, start to first issue, contiguous root
     - 12 cycles
     - walker unit bench
   * - walker, start to first issue, struct root
     - 24 cycles
     - walker unit bench
   * - walker, start to first issue, indexed root
     - 15 cycles
     - walker unit bench

The locked throughput goal is 74.8 GB/s. The bench counts the cycles from
the first to the last result beat of the operation, so the figure holds once
the pipeline is full.

Rates by datatype
-----------------

The ``rates`` run of the top-level bench copies each datatype from the
staging buffer with an idle receive stream and prints elements per cycle from
the first to the last result beat. The goals are those of the sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - case (fp64 ``COPY``)
     - goal
     - measured (estimate)
   * - 128 blocks of 9 at a stride of 16 words
     - 7.9
     - 8.000
   * - 128 blocks of 9 at a stride of 40 words, gap 31, colliding
     - 7.9
     - 4.500 (pending)
   * - 128 blocks of 12 at a stride of 16 words
     - 7.9
     - 8.000
   * - 128 blocks of 12 at a stride of 43 words, gap 31, colliding
     - 7.9
     - 6.000 (pending)
   * - 200 structs of two fp64 fields of derived type
     - 1.0
     - 1.018

The two colliding cases miss their goals because the expand stage gives up
the rest of a cycle after a bank collision, so a block of 9 that meets the
next block in one bank costs two cycles (design review R2-3). They stand in
the pending list of the sign-off configuration of release 1.0.

The expand stage's early reads (commit ``52316ea``, after release 1.0) read
the head units that meet a pack's tail one issue early. With them the two
colliding cases give 8.000 each in the rates run, the others are unchanged,
and the gather latency and the cycles from the start write to the first
result beat stay as they were (run record Read planner, third attempt).

The walker unit bench measures the walker alone, issue cycles against walk
cycles, with the default parameters.

.. list-table::
   :header-rows: 1

   * - case
     - elements
     - issue cycles
     - lanes a cycle
   * - contiguous int32, int64 and root repeat
     - 64 to 384
     - one per eight elements
     - 8.00
   * - blocks of 9 int64 and of 12 int32, no collision
     - 288, 384
     - 36, 48
     - 8.00
   * - merged contiguous, 15,000 elements
     - 15,000
     - 1,875
     - 8.00
   * - int64 blocks of 4 at a gap of 24 or 32 words, expand stage alone
     - 256
     - 32
     - 8.00
   * - int64 blocks of 4 at a gap of 25 or 26 words, expand stage alone
     - 256
     - 43
     - 5.95
   * - int64 blocks of 4 at a gap of 27 words, expand stage alone
     - 256
     - 52
     - 4.92
   * - int64 blocks of 4 at a gap of 28 to 31 words, expand stage alone
     - 256
     - 64
     - 4.00
   * - indexed, one element a block
     - 96
     - 48
     - 2.00
   * - struct with leaf fields
     - 80
     - 64
     - 1.25
   * - vector of structs with derived fields
     - 400
     - 200
     - 2.00
   * - eight levels of nesting
     - 768
     - 128
     - 6.00

Blocks shorter than eight elements give as many elements a cycle as they
hold, since the walk gives one block a cycle (4.00 for int64 blocks of 4 at
every gap). The rows marked expand stage alone count the issue cycles of that
stage with its queue kept full. At a gap of 25 to 31 words the tail of one
block and the head of the next share banks at different rows, so the issue
carries fewer elements.

Open
----

- Blocks of 8 or more elements at a colliding gap (R2-3) stay under their
  goal in release 1.0. A read planner that reads the colliding word a cycle
  early met both goals but was slower than the frozen expand stage in 31 of
  1,056 cases, and did not land (runs/2026-12-24-read-planner.rst). A second
  planner left 14 of those cases under 7.9 and none slower, but made struct
  copies and reduces slower and added two cycles from start to the first
  result beat, and did not land either (runs/2026-12-24-read-planner-2.rst).
  The expand stage's early reads after the release meet both goals and
  leave 14 cases under 7.9. No vector case is slower than on the frozen
  stage, but six struct copies and reduces of its design review end one
  cycle later (Walker, Rates; run record Read planner, third attempt).
- A vector of structs with a block length above one, or a negative stride,
  pays a push and a two-cycle struct load each block (doc/walker.rst, Rates).
- No figure here was measured with the macro's own timing or behaviour.
