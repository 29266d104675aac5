Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown on a concrete case.
The table keeps the case, its severity, the fix taken into the specification
and the bench run or layout run that covers it. Bench runs are named by their
plusargs (see Taniwha-DTE testbench). A second reading of the plan gave the
findings R2-1 to R2-6. R2-7 came from the walker's rate work after the RTL
freeze, and R2-8 from the design review of the change that answered it.
R2-3a to R2-3f came from the design review of the expand stage's early reads
for R2-3.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A SUM issues before its receive packet has arrived, so the lanes take no
       operand B and the real packet later reads as too long.
     - serious
     - The walker issues a piece only against received bytes that no earlier
       piece has claimed, and claims them.
     - ``set=errors`` with late receive data, ``set=ops`` with receive gaps
   * - DR-2
     - Blocks of 9 or 12 fp64 elements run at one block a cycle, 42 or
       56 GB/s.
     - serious
     - The expand stage packs the tail of one block with the head of the next,
       dense levels merge at push, and an element that would meet another in
       its bank at another row is held to the next cycle.
     - ``set=rates`` (figures for 9 and 12 at a clean and a colliding stride)
   * - DR-3
     - A COPY of a struct of fp64 and int32 fields sends the int32 as 8 bytes.
     - serious
     - Each leaf carries its element size through the issue bus to the lanes
       and the packer. A reduce whose leaves disagree with its type ends with
       ``TYPE``.
     - ``set=ops`` (mixed struct COPY, 132 bytes an instance)
   * - DR-4
     - A vector of structs with derived fields re-reads descriptors at every
       field, four cycles an instance.
     - serious
     - Decoded descriptors are kept in the walker's store for the operation,
       and field entries are prefetched.
     - ``set=rates`` (200 structs of two fp64 fields)
   * - DR-5
     - A raw asynchronous reset closes ``rx_tready`` inside the neighbour's
       input window.
     - serious
     - Both resets are synchronized for assertion and release. Ports close
       from flops beside the pins, and the rest of the domain resets later.
       A register access during a core reset waits.
     - ``set=resets`` runs for each reset alone and both together
   * - DR-6
     - An error leaves the result packet open and the receive packet half
       consumed.
     - serious
     - Every operation closes its result packet, and a reduce discards its
       receive packet through ``rx_tlast`` after an error.
     - ``set=errors`` (each error followed by a clean operation)
   * - DR-7
     - A displacement outside the buffer aliases into it, and a misaligned
       element is read in part.
     - serious
     - Addresses are exact (64-bit signed), every element is range-checked,
       and a misaligned element is an error.
     - ``set=errors`` (range, alignment, four nested displacements)
   * - DR-8
     - The bank farm does not fit the outline.
     - serious
     - Macros flush with the core edges, corridor H - 252 um, channels 10 to
       14 um, bridge at the south end of the west band.
     - floorplan script and the floorplan check
   * - DR-9
     - The west band is far denser than the channels.
     - serious
     - The crossbar moves into the corridor and the band widens to 65 um.
     - placed density per region in the placement run record
   * - DR-10
     - The stage budget left out OCV.
     - serious
     - About 690 ps of logic a local stage and 630 ps between tree taps.
       FP64 add in five stages.
     - placed timing at SS, worst path of each lane stage in the run record
   * - DR-11
     - Flop skew plus the SRAM lead exceeds 60 ps.
     - serious
     - Flop window 30 ps, SRAM lead at most 30 ps.
     - clock insertion and skew script, after the clock tree is built
   * - DR-12
     - The result buffer has no margin over its credit loop.
     - minor
     - 24 entries.
     - ``set=workload`` throughput figure
   * - DR-13
     - A 300 ps insertion target is out of reach.
     - minor
     - SLVT H-tree and a double-width trunk, 330 ps target.
     - clock script
   * - DR-14
     - Register read data was missing from the crossings.
     - minor
     - A core-side holding register, sampled on the synchronized
       acknowledge.
     - crossings check, ``set=resets`` register transfer sweep
   * - DR-15
     - The platform SRAM model ORs writes.
     - minor
     - The project's own overwrite model is used in every simulation.
     - ``set=fill`` (refill of a written region)
   * - DR-16
     - 32-bit writes into 64-bit rows lose the other half.
     - minor
     - Read-modify-write while the walker is idle.
     - ``set=ops`` (single displacement writes read back)
   * - DR-17
     - Fill alignment, partial beats and overrun were undefined.
     - minor
     - 64-byte base, full keep words only, words past the end dropped and
       flagged.
     - ``set=fill``
   * - DR-18
     - A column gather starves the fill.
     - minor
     - A fill word that waited 16 cycles makes the walker skip one issue.
     - ``set=fill`` (fill during a gather)
   * - DR-19
     - Clock gates hide the synchronous reset.
     - minor
     - Every gate is open while its domain is in reset.
     - four-state check after reset
   * - DR-20
     - Waiting window writes hang the register port.
     - minor
     - Window accesses while busy are rejected with ``STATUS.REJECTED``.
     - ``set=errors``
   * - DR-21
     - Zero-element operations and bitwise operators on floating point were
       undefined.
     - minor
     - A null result beat, a consumed receive packet, ``TYPE`` at start.
     - ``set=errors``
   * - DR-22
     - The throughput figure counts pipeline fill.
     - minor
     - Measured from the first to the last result beat.
     - ``set=workload``
   * - DR-23
     - The windows fit ``reg_addr`` only as word addresses.
     - minor
     - Word addressing stated in the interface.
     - ``set=ops`` (window read back)
   * - R2-1
     - A rejected reduce leaves its receive packet for the next reduce, which
       is then one packet behind.
     - serious
     - A rejected start is an operation that ends in error. It sends one null
       beat and consumes one receive packet.
     - ``set=errors`` (rejected starts followed by a clean reduce)
   * - R2-2
     - Four nested displacements of 2^31 - 4 wrap a 33-bit address back into
       the buffer.
     - serious
     - Level and element addresses are exact 64-bit signed values, and the
       range check uses the whole width.
     - ``set=errors`` (base 64, four displacements of 0x7FFFFFFC)
   * - R2-3
     - Blocks of nine fp64 elements at a gap of 31 words run at 4.5 elements
       a cycle, because the whole rest of a cycle is held after a collision.
     - serious
     - Open. Deferring only the colliding element needs a sequence position on
       each element through the aligner and the packer. A read planner that
       reads a colliding word one cycle early into a crossbar slot kept the
       order but missed the rate in 42 of 1,056 cases with blocks of 8 or
       more and was slower than the frozen stage in 31, so it did not land
       (run record of the read planner). A second planner with a pack limit
       from the two blocks before left 14 of those cases under 7.9 and none
       slower, but made struct copies and reduces slower, added two cycles
       of latency and did not land either (run record of the second
       attempt). The third attempt reads those words from the expand stage,
       with the issue before the pack, and adds no register (Walker, Expand
       stage). Blocks of 9 and 12 at a gap of 31 words give 8.0, and 14 of
       the 1,056 cases stay under 7.9, where one bank holds three rows within
       two issues. No vector case was slower than on the frozen stage, but
       six struct operations end one cycle later (R2-3a). It has had no
       layout yet (run record of the third attempt).
     - ``set=rates`` colliding-stride figures and sweep; walker unit bench
       colliding cases; sweep sets
   * - R2-3a
     - With early reads, struct {fp32 4 at 92, 6 at 144, 1 at 56, 9 at 224},
       extent 412, ``COUNT`` 13, ``BASE`` 0x8004, takes 50 cycles from the
       first to the last result beat against 49 on the frozen stage, and
       {fp64 4 at 88, 5 at 256, 1 at 256, 9 at 328}, extent 544, ``COUNT``
       15, takes 66 against 65, as ``COPY`` and ``SUM``. Two of 3,000 random
       struct copies also end one cycle later. The documents said no case
       was slower.
     - serious
     - Not fixed. A pack that takes the whole next block before the block
       after it reaches the queue leaves the head register empty for a
       cycle, and a walk that gives its blocks no faster than the stage
       takes them does not win it back. A model rule that holds early reads
       back in that state did not remove the cases with random block gaps.
       The specification states the exception, and the walker notes (Rates)
       list the six cases.
     - ``set=errors`` run plain (the six operations at its end give 50, 50,
       66, 66, 57 and 26 cycles, against 49, 49, 65, 65, 56 and 25 on the
       frozen stage); the bench has no check against the frozen stage
   * - R2-3b
     - Clearing the early state at ``start`` is reached by no committed
       test. With the clear removed, a reduce that ends ``RX_SHORT`` while
       early reads wait leaves them for the next operation, whose first
       result beat is wrong, and every committed run passes.
     - serious
     - A committed set ends colliding reduces by a short receive packet and
       follows each with another colliding reduce.
     - ``set=errors +late_rx=100 +gaps +seed=4`` (fails at word 2831 with
       the clear removed)
   * - R2-3c
     - Early reads on an issue cut by the receive credit are caught only by
       the walker unit bench. The committed runs had one pack cut after early
       reads.
     - serious
     - The same set has colliding fp64 sums whose receive packets come 100
       cycles late, with stream gaps.
     - ``set=errors +late_rx=100 +gaps +seed=4`` (fails at word 3218 with
       the guard removed, and so does every seed from 1 to 5)
   * - R2-3d
     - The early read term of the stage buffer's fill blocking is caught only
       by the gather unit bench.
     - minor
     - Not reached at top level. The bench's fill traffic during an
       operation writes only words that no operation reads, or their own
       values, so a lost fill write can not show (Taniwha-DTE verification,
       Test cases).
     - gather unit bench (416 errors with the term removed)
   * - R2-3e
     - A fill write to a word that an early read has already read is not
       stated as allowed.
     - minor
     - The interface's Host fill section allows it, since fill and gather
       order is free and the reads of one word still follow element order.
     - none (no bench writes new data over a word read early)
   * - R2-3f
     - The walker notes' Rates table gave 7.38 and 7.44 where the benches
       give 7.481 (fp64 blocks of 9 at a gap of 25 words) and 7.529 (fp32
       blocks of 10 at a gap of 29). The README described the 14 cases of
       the second planner without its fp64 blocks of 9 at a gap of 27, and
       called the third attempt's 14 the same.
     - minor
     - Corrected. A commit message of the change gives 5,025 early reads and
       6,148 held lanes for the walker unit bench, which counts 5,313 and
       6,479. It is left as it is, and the run record gives the right figures.
     - ``set=rates`` operation 64, sweep sets
   * - R2-4
     - A core reset in mid-packet lets the next reduce join old and new
       packets on both streams.
     - serious
     - Integration rule: the receive path, host DMA and transmit scheduler are
       reset with the core, or flushed to a packet boundary. The bench's
       stream models follow it.
     - ``set=resets`` core reset runs
   * - R2-5
     - A window read during an indexed operation steals an SRAM cycle from
       the displacement prefetch.
     - serious
     - Window reads are rejected while busy, like writes, without touching
       the memories.
     - ``set=errors`` (window read while busy)
   * - R2-6
     - A core reset clears the read data while the management side samples
       it.
     - serious
     - The bridge's holding registers have no reset and load only on an
       enable that is low during reset. A raised acknowledge is kept through
       a core reset, so the core side does not take the same request again
       and reload the read data.
     - ``set=resets`` register transfer sweep; control unit bench, core reset
       stepped in core cycles from the rise of the acknowledge
   * - R2-7
     - A vector of structs with a block length above 1, or with a negative
       stride, pays a push and a 2-cycle struct load for every block, about
       0.585 elements a cycle for blocks of two structs of two fp64 fields.
     - serious
     - The vector hands every block left in its instance to the struct, which
       runs one group of instances for each block (Walker, Working level and
       stack).
     - ``set=rates`` figures for 100 blocks of two such structs at a stride of
       48 and of -48 bytes; the walker unit bench's struct block cases, blocks
       of 3 and 7 structs, grouped indexed and vector children, ``RANGE`` and
       core resets inside a group; ``set=ops`` groups that cross byte 0
   * - R2-8
     - With the groups, a root vector of 4 blocks of 2 structs whose leaf
       field entry 122 and the single-block child 138 of a later field share
       store slot 0xA fills both entries at every instance: 45 fills and
       3,515 cycles, against 33 fills and 3,461 cycles before the groups.
     - minor
     - A struct field step that pushes nothing no longer waits for the next
       field, so the child is used before the next field's fill evicts it
       (Walker, Field prefetch). The case now takes 33 fills and 3,449
       cycles.
     - walker unit bench ``grouped struct, shared store slot`` (705 cycles,
       1023 before the fix)
