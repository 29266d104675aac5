Walker
======

The walker turns the operation's type into element addresses on the issue bus.
It owns the two descriptor memories and the two displacement memories, walks the
type with a stack of levels, writes one block (address, element count, element
size) at a time into a short block queue, and expands the blocks into up to
``LANES`` element addresses a cycle. Its ports and the issue bus are those of
the Taniwha-DTE specification (Unit signals). This note gives the structure and
the rates that the rest of the block can rely on.

Structure
---------

We split the walker into five parts.

- ``dte_walker`` holds the operation registers, the window access, the four
  memories, the working level and the stack, and the walk step.
- ``dte_walker_store`` keeps decoded descriptors for the running operation.
- ``dte_walker_prefetch`` reads the displacements of an indexed working level
  ahead of the walk step.
- ``dte_walker_fields`` looks up the field entries of a struct working level
  ahead of the walk step.
- ``dte_walker_issue`` checks each block, queues it and drives the issue bus
  with its credits.

Working level and stack
~~~~~~~~~~~~~~~~~~~~~~~

The innermost level is the working level. It holds the level's descriptor
fields, its block and instance counters, the 64-bit signed base of the current
instance, the current block address, the next block address, the next
instance address and the group fields described below. The next addresses are
computed one cycle ahead, so moving to the next block or the next instance of
a vector is a select. Seven saved levels
sit behind it, which gives eight in all. A push saves the working level already
advanced past the block it pushes for, so a pop is a plain reload from the
stack. Every level has its own clock gate, enabled when the level loads and
during reset.

A derived child is pushed with a repeat count equal to the parent's block
length and runs its instances itself, each one ``extent`` bytes after the last.
A leaf child gives one block per parent block. A vector whose leaf child is
dense (stride equal to block length times element size) is loaded as a single
block of ``count * blocklen`` elements. The product saturates at 2^15. The
buffer holds at most 16384 units, so a saturated block always runs past byte
65535 and the block check cuts it where it leaves the buffer, as it would the
exact count. With the saturation, either factor is below 256 or the product is
large anyway, which leaves an 8x15 multiply. Its two 4x15 halves are formed in
the cycle after the descriptor is decoded and added in the cycle that writes
the store entry.

A vector with a derived child hands every block left in its instance to the
child it pushes, and is saved as if its last block had been taken. A vector of
200 structs is then one push and one struct of 200 instances, rather than 200
pushes, each followed by the 2-cycle wait of a newly loaded struct.

- With block length 1 and a non-negative stride, the child is loaded with a
  repeat count of the blocks left and with the vector's stride as its extent.
- Otherwise the child runs its instances in groups, one group for each block
  left. A group holds ``blocklen`` instances, each ``extent`` bytes after the
  last, and starts ``stride`` bytes after the start of the group before. The
  child keeps four group fields for this: the groups left, the repeat count of
  a group, the stride, and the start of the next group. When a group's repeats
  run out, the next instance opens the next group. A level that is not
  grouped has no groups left.

In the second case a vector child with a leaf child is not grouped. It is
entered past its first block as below and pushed for every block, because its
push cycle already writes a block.

A saved level that has already ended (its last block pushed the child) would
only be popped again. Each saved level therefore carries the stack position of
the nearest level below it that has not ended, and a pop reloads that level
directly and sets the depth to it. When no such level is left, the walk ends
with the working level.

A vector child whose own child is a leaf is entered past its first block: the
push cycle writes that block and loads the child with its next block, or with
its next instance when it has a single block. A child of one block and one
instance is not pushed at all, and the parent advances as for a leaf block,
unless the parent hands it the rest of its instance as above.
Such a child in a reduce whose leaf type differs from ``MODE[5:4]`` is pushed
as usual, so the ``TYPE`` error is raised by the child.

The walk step acts on the working level only:

.. list-table::
   :header-rows: 1

   * - level state
     - action
     - cycles
   * - vector block, leaf child
     - write the block, advance
     - 1
   * - last block of the last instance
     - write the block and reload the parent from the stack
     - 1
   * - vector child with a leaf child
     - write the child's first block, push the child past it
     - 1
   * - derived child of an indexed level or a struct field
     - push the child
     - 1
   * - derived child of a vector
     - push the child with the rest of the instance
     - 1
   * - indexed block, leaf child
     - write the block, advance with the next prefetched displacement
     - 1
   * - indexed level loaded or returned to
     - wait for the first displacement and form the block address
     - 3 before the block
   * - struct field, leaf child
     - write the block, advance with the next prefetched field
     - 1
   * - struct level loaded
     - wait for the first field and form the block address
     - 2 before the block
   * - last block, ended levels below
     - write the block and reload the nearest level that has not ended
     - 1

Displacement prefetch
~~~~~~~~~~~~~~~~~~~~~

Displacement entry ``i`` lies in memory ``i[0]``, so two consecutive entries
always lie in different memories. While the working level is indexed, the
prefetcher reads the level's next entries, two a cycle where they fall in both
memories, into a queue of four displacements. It follows the level's block
index and wraps from the last block to the first entry, so the next instance
is read ahead too. Reads stop when the queue and the reads in flight fill its
four places. A displacement is always written into the queue before the walk
step adds it to a base, so the memory's read time stays off the block
address.

Every push, pop or root load empties the queue and restarts the reads at the
new working level's entry (its ``offset`` plus its block index). A push saves
the entry of the level's next block with the level, so the reads of a pop
restart from the stack select. The first
displacement is read in the cycle after the load, reaches the queue in the
next, and forms the block address in the third. A level whose child is derived
therefore waits 3 cycles for its displacement each time it becomes the working
level again. The next block address of a leaf level is the base of the
instance plus the head of the queue, formed in the same cycle as the current
block is written.

Field prefetch
~~~~~~~~~~~~~~

While the working level is a struct, the field prefetcher looks up the
level's next field entries through a second lookup port of the store and
queues up to two of them, decoded (block length, leaf, leaf type, child,
offset, and whether the slot holds a field entry). It follows the field index
and wraps to the first field for the next instance. A lookup that misses
starts a store fill when the walk step has none of its own to start, so the
fields are filled during the first instance and hit from then on.

A struct level advances by taking the head of the queue into the working
level, so the working level always holds the field it is at. A push saves the
struct already advanced to its next field, so a field step that pushes waits
until that field is queued. Any other field step (a leaf, an empty field, or a
single-block child that hits in the store) goes on without it. The level then
waits for the field in the block phase of a newly loaded struct and takes it
in one step. This keeps a child from being evicted by the fill of the next
field entry when both share a store slot, which cost a fill of each at every
instance of a grouped struct. In a cycle in which the working
level can end and be popped, the prefetcher looks up the field after the one
held by the level on the stack and queues it together with the pop. A push
saves that field's lookup index with the level, so the lookup starts at the
stack select. A struct
whose fields have derived types therefore goes on with its next field in the
cycle after the pop, and costs only the push of each derived field. A slot
that holds no field entry is queued as bad and gives ``KIND`` when the walk
reaches it.

Descriptor store
~~~~~~~~~~~~~~~~

The store has 16 entries, indexed by descriptor bits 3:0 with bits 7:4 as tag,
and is cleared at ``start``. An entry is filled on first use. A miss costs 5
cycles (request, memory read, decode, merged count, write), during which the
walk step waits. Struct field entries go through the same store. A type tree
of up to 16 entries with distinct low index bits costs one miss per entry for
the whole operation. When two entries in use share bits 3:0, each change
between them costs a new miss.

Block checks
~~~~~~~~~~~~

Every block passes three pipeline stages before the queue. The first checks
the block against the buffer. Because all elements of a block share the
alignment of its first address, the block is cut at the first failing element:

- A misaligned start (not a multiple of 4, or a 64-bit element in a reduce not
  a multiple of 8) gives ``ALIGN`` at the first element.
- A start outside the buffer gives ``RANGE`` at the first element.
- A block running past byte 65535 is cut after the last element that fits,
  with ``RANGE``.

We check alignment before range, so an element that fails both reports
``ALIGN``. A block with an error is the last one queued, and the walk stops. In
a ``COPY`` a 64-bit block at 4 modulo 8 becomes a block of 32-bit pieces. The
second stage forms the addresses of the block's first ``LANES`` units and its
end. The third compares the block's head with the tail of the block before it
and stores, for each possible tail length, how many head units may share a
cycle with that tail and which of them meet it. A head unit meets a tail unit
when it reads the same bank at another row.

Errors found by the walk (``DEPTH``, ``KIND``, leaf ``TYPE``) are written as a
last, empty block, so every element before them in type order is issued and
none after. ``DEPTH`` is raised when a ninth level would be pushed, ``KIND``
when a bad entry is pushed or its field slot is reached, and ``TYPE`` when a
leaf block with at least one element is reached. A rejected start and a start
with ``COUNT`` 0 write that last block at once.

The block queue holds eight blocks. The walk step gives a block only while
the queue, the three check stages and the block register in front of them
hold fewer than eight, so no block is written over a queued one. A hold of
the expand stage (no result credit, or ``fill_drained`` not yet seen) therefore
leaves eight blocks queued. The queue entry of the head block is no longer
read once the head register has loaded, so the count keeps one entry more
free than the expand stage needs.

Expand stage
~~~~~~~~~~~~

The expand stage keeps the head block's next address and remaining units in
registers. A block with ``LANES`` or more units left fills every lane. A tail
with fewer units is packed with the head of the next block when both have the
same element size, so two blocks at most share a cycle. Lanes fill from lane
0. The pieces of a split 64-bit element always go in one cycle, in adjacent
lanes.

A head unit that meets the tail cannot be read in the pack. The expand stage
therefore reads it one issue early: with the issue before the pack it sends
the words of those head units as early reads, and the crossbar keeps each one
in a hold slot. In the pack these lanes are held. They take their word from
the slot and read no bank, and the pack fills every lane left. When no early
reads went out, the pack stops before the first head unit that meets the
tail, as the frozen stage did.

An issue sends early reads for the issue after it when all of the following
hold:

- The issue is not cut by receive credit, so the next issue is known. It is
  either the tail left in the head block, or, when this issue is a pack that
  takes part of the next block, the rest of that block. Either way it is
  packed with the block after it.
- That tail has 1 to ``LANES``-1 units, the two blocks may pack, and some
  head unit meets the tail.
- In the second case, no early word falls in the run of banks that this
  issue's lanes of the head block read. Such a word could meet one of them at
  another row, so that one bank is asked for three rows within two issues.
  The pack then stops as before.

The early words always fit beside the issue that carries them. In the first
case that issue's lanes and the tail are consecutive units of one block, at
most 15 words, so each bank holds at most one of them, and an early word reads
the bank of a tail word. In the second case the same holds for the lanes of
the next block, and the head block's lanes are checked as above.

Two 4-byte units share a word when the tail starts in the upper half of the
word whose lower half is the issue's last unit. A head unit that meets this
word would meet it in both issues, so the word itself is held instead. The
crossbar captures it from the issue's own read, or keeps it in its slot when
that last lane was already held, and the head units that meet it read their
bank in the pack. The other head units are read early as usual. Split 64-bit
elements are 4-byte units here, and their tail always starts in an upper
half.

There are four hold slots, one for each value of the word's bank bits 1:0.
The early words of one issue read the banks of at most four consecutive tail
words, so they never share a slot. A slot keeps its word until the next early
read into it. That read goes out with the pack at the earliest, and the pack's
lanes take the slot at the same edge, so stalls between the two issues are
harmless. Any issue clears the early state. A pack cut short by receive credit
leaves some held lanes unused, and the head units it leaves are read from
their banks later, where no tail meets them.

Early reads add no register to the expand loop or to the issue bus. The pack
chooses between the stored limit and the early limit (the lanes left, or the
block's units when fewer), which is registered with the early reads. The
receive aligner's claims and the credit loop keep their timing.

The expand stage cannot reach ``LANES`` units a cycle where three rows of one
bank fall within two issues, which needs early reads of units that meet no
tail, chosen from the issues further ahead. The reference model gives 14 of
the 1,056 sweep cases under 7.9 units a cycle, all with blocks of 9 to 13
(Rates).

Credits and the end marker
~~~~~~~~~~~~~~~~~~~~~~~~~~

The walker issues only while it holds at least one result credit. It takes a
credit when an issue completes a 64-byte beat of the packet, and for the end
marker when the packet's byte count is 0 or not a multiple of 64. Because one
issue carries at most 64 bytes, it completes at most one beat, so checking for
one credit is enough. We do not let a short issue through at zero credit. In a
reduce, an issue is cut to the elements that have their bytes of receive
credit. Once the receive packet's last report has come and the next element
lacks bytes, the end marker carries ``RX_SHORT``. At the end of the walk of a
reduce the end marker waits for the last report and carries ``RX_LONG`` if
bytes are left over. ``fill_starved`` holds issue for the cycle, and nothing
is issued before ``fill_drained`` has been seen after ``start``.

Timing
------

We synthesize the walker alone (``make synth-walker``) at the slow corner with
LVT and SLVT cells, an 855 ps clock, 26 ps of setup uncertainty, a late derate
of 1.05 and 100 ps of delay at every input and output. Synthesis sizes every
path until it just meets the clock, so its slacks at these constraints stay
within about 20 ps of zero whatever the logic depth, and they vary by that much
from one netlist to the next. ``WALKER_MARGIN=40`` raises the uncertainty by
40 ps, so that an end which meets there has 40 ps to spare. The margin that
counts is the one left after placement, where repair can only resize what
synthesis left, so we also place the whole block (``make place``, three
threads) and time the walker's ends there with placement parasitics and ideal
clocks.

The block address was formed from the displacement memories through the
queue's bypass and an adder shared under the walk step's selects, so the
memory's 240 ps read and the control of the walk step both stood in front of
the 64-bit add. The block address change (commit ``635b4fe``) took them off it
in three ways:

- Every displacement is registered in the queue before it is added to a base.
  The first block of an indexed level comes one cycle later (Rates).
- Each base-plus-offset sum is a kept net of its own, selected after the adder
  (the ``keep`` attribute, because synthesis otherwise shares the adders and
  moves the selects in front of them). The merged-count products are kept the
  same way.
- At ``start`` the working level is loaded as a leaf vector whose one block
  holds ``COUNT`` instances of the root at ``BASE``. The root is then loaded
  through the same adders as a pushed child, with no select in front of them,
  and the registers that held the root, count and base are gone.

After the groups, two changes take the store lookup off the load sums and the
field lookup:

- The sums that take an offset or extent from the store add only their low
  half after the lookup. The high half is formed ahead for each carry and
  sign, and selected.
- A push saves the lookup index of the level's next field (Field prefetch),
  56 bits a saved level.

Worst ends of the walker, ideal clocks, in ps. Synthesis is the walker alone
at the plain constraints, placement is ``make place`` of the whole block on
the RTL of the freeze and on the block address change (commit ``635b4fe``).
The second table adds the groups of the next change (Working level and
stack), then the split load sums and the saved field index.

.. list-table::
   :header-rows: 1

   * - rank
     - synthesis, before
     - synthesis, after
     - placement, before, without the issue stage
     - placement, after, without the issue stage
   * - 1
     - ``u_issue/rx_credit[11]`` -4.2
     - ``u_store/product[22]`` -16.7
     - ``w_block[52]`` -24.8
     - ``w_instance[57]`` +16.0
   * - 2
     - ``w_block[53]`` -3.0
     - ``u_issue/rx_credit[11]`` -8.5
     - ``w_block[29]`` -9.4
     - ``w_instance[61]`` +16.5
   * - 3
     - ``u_issue/rx_credit[10]`` -2.5
     - ``u_issue/res_credit[6]`` -5.5
     - ``w_block[53]`` -6.3
     - ``w_instance[48]`` +16.8
   * - 4
     - ``u_issue/rx_credit[9]`` -1.8
     - ``u_issue/elements[7]`` -3.5
     - ``w_block[58]`` -3.8
     - ``w_instance[47]`` +17.1
   * - 5
     - ``u_issue/queue_count[3]`` +0.5
     - ``u_issue/elements[10]`` -2.8
     - ``w_block[24]`` -3.5
     - ``w_instance[41]`` +17.3
   * - 6
     - ``u_issue/iss_word[90]`` +3.5
     - ``u_store/product[21]`` -1.6
     - ``w_block[30]`` -3.1
     - ``w_instance[62]`` +17.3
   * - 7
     - ``u_issue/iss_word[81]`` +3.5
     - ``u_issue/iss_lane_valid[4]`` -1.3
     - ``w_block[46]`` -2.5
     - ``w_next[32]`` +19.2
   * - 8
     - ``w_block[49]`` +4.3
     - ``u_issue/rx_credit[7]`` +0.2
     - ``w_block[26]`` -1.1
     - ``w_instance[42]`` +20.3
   * - 9
     - ``u_issue/elements[8]`` +4.7
     - ``u_issue/elements[8]`` +0.4
     - ``w_block[63]`` -0.4
     - ``w_next[49]`` +22.4
   * - 10
     - ``u_issue/rx_credit[8]`` +5.1
     - ``u_issue/rx_credit[8]`` +2.0
     - ``g_level[3].saved[111]`` +0.8
     - ``w_instance[63]`` +23.0

.. list-table::
   :header-rows: 1

   * - figure
     - freeze
     - block address change
     - with the groups
     - split load sums
     - saved field index
   * - walker alone, synthesized cells (registers)
     - 26,621 (9,488)
     - 27,051 (9,400)
     - 29,903 (10,552)
     - 29,277 (10,552)
     - 29,779 (10,944)
   * - walker alone at a 40 ps margin, worst end
     - ``u_store/product[19]`` -21.9
     - ``w_block[31]`` from ``start`` -16.1
     - ``top_live`` -20.0
     - ``u_issue/g_queue[1].data[168]`` -11.0, outside the issue stage
       ``u_fields/index[23]`` -4.8
     - ``u_store/product[18]`` -18.4, every walk step end meets
   * - placement, walker cells
     - 26,830
     - 26,909
     - 30,102
     - 29,788
     - 30,487
   * - placement, worst walker end without the issue stage
     - -24.8
     - +16.0
     - -7.0
     - +6.7 (``u_fields.index[19]``)
     - -26.5 (``w_reps[23]``)
   * - placement, worst block address end
     - -24.8 (``w_block[52]``, from a displacement memory)
     - +19.2 (``w_next[32]``, from the store lookup)
     - -7.0 (``w_block[31]``, from the store lookup)
     - +14.1 (``w_block[9]``, from the store lookup)
     - -5.9 (``w_block[25]``)
   * - placement, worst issue stage end
     - -39.2 (``u_issue.elements[20]``)
     - -20.2 (``u_issue.elements[16]``)
     - -26.3 (``u_issue.elements[28]``)
     - -3.1 (``u_issue.elements[13]``)
     - -60.9 (``u_issue.elements[29]``)
   * - placement, worst end of the block
     - -39.2
     - -20.2
     - -26.3
     - -3.1
     - -60.9

After the block address change the block address met with 19 ps at
placement, and the walker fell short of the 40 ps we aim for. Its worst ends
were the next instance and next block addresses of a newly loaded level: the
child index reads the descriptor store (about 440 ps through its entry
select) before the load adder. The groups add 144 bits to every level and
3,200 cells to the walker, and on their placement the same ends (the first
block of an entered vector child) missed by 7 ps. Splitting the load sums
brought them to +14 ps, and the walker's worst end became the field
prefetch's lookup for the level on the stack (+6.7 ps). Saving that lookup
index with the level takes the compare and the adds off the path, and with it
every walk step end meets a 40 ps margin in synthesis of the walker alone.

With all four walker changes (commit ``54dfeae``) the worst ends are:

.. list-table::
   :header-rows: 1

   * - rank
     - synthesis, walker alone
     - placement, without the issue stage
   * - 1
     - ``u_issue/elements[12]`` -10.0
     - ``w_reps[23]`` -26.5
   * - 2
     - ``u_store/product[21]`` -5.1
     - ``w_reps[22]`` -25.1
   * - 3
     - ``u_store/product[22]`` -5.1
     - ``w_instance[59]`` -23.0
   * - 4
     - ``g_level[0].saved_field[54]`` -3.2
     - ``w_reps[21]`` -22.2
   * - 5
     - ``g_level[1].saved_field[54]`` -3.2
     - ``w_instance[63]`` -22.1
   * - 6
     - ``g_level[2].saved_field[54]`` -3.2
     - ``w_instance[49]`` -20.4
   * - 7
     - ``g_level[3].saved_field[54]`` -3.2
     - ``w_instance[58]`` -20.2
   * - 8
     - ``g_level[4].saved_field[54]`` -3.2
     - ``w_instance[60]`` -18.8
   * - 9
     - ``g_level[5].saved_field[54]`` -3.2
     - ``w_instance[57]`` -18.6
   * - 10
     - ``g_level[6].saved_field[54]`` -3.2
     - ``w_instance[50]`` -18.5

Placement does not follow these steps. The issue stage, whose logic none of
these changes touch, ranged from -3.1 to -60.9 ps over the five placements,
and on the last one the repair left the walker's blocks-left subtract into
``w_reps`` in LVT cells at -26.5 ps. One placement for each change therefore
proves nothing either way, and the walker has not shown 40 ps of margin at
placement. What does hold is the structure: the 240 ps memory read, the walk
step's selects and the stacked level's field lookup are no longer in front of
the block address adders and the field prefetch. The block's setup on the
layout still depends on placement, now mostly through the issue stage's
element counter, which lies outside these changes. The long path change
below takes up the element counter, the ``w_last - w_index`` subtract and the
child's store lookup. At a 40 ps
margin the walker alone still misses on the merged-count product (-18.4 ps),
and missed before on the ``start`` select of the working level (an input at
100 ps with its fan-out left to layout).

The first routed layout with the groups and the field step (commit
``86c29eb``, run record Layout of the walker groups) ends the walker outside
the issue stage at +9.8 ps (``u_store.product[22]``), with ``w_reps`` and the
block and instance addresses within 3 ps of it. The issue stage's element
counter misses by 0.04 ps, which is also the block's worst end.

Long paths
~~~~~~~~~~

On the placement of the groups merged with the release (commit ``af9c4c7``)
the walker's worst end was the issue stage's element counter at -50.7 ps. Its
32-bit add sat behind the take logic, whose result fans out to every lane and
counter, and 130 ps of that path was buffering. The block address, ``w_reps``
and ``w_instance`` ended from -23.3 to -9.1 ps. We re-pipelined these paths in
commits ``46033c0`` to ``c6fa33a`` without changing any cycle count:

- The element count of an issue is registered and added in the next cycle.
  The walker reads the count only when the operation is done, after the end
  marker, so ``ELEMENTS`` is the same.
- The issue stage keeps the head block's flags (wide, split, last, status) in
  registers beside its address and units, selects the entry after the head
  with a one-hot pointer, and stores the pack limits by tail length. No
  pointer decode or decrement stands in front of the take logic.
- The displacement and the field offset have their own block sums, and the
  level's kind selects after them. The displacement queue's head is selected
  with a one-hot pointer.
- Every sum of a 64-bit address and a 32-bit offset adds only its low half,
  and the high half is selected from the address's own, one more or one less
  (stride, extent, group and block sums, as the load sums before them).
- A level that hands its blocks to its child ends its instance at every step,
  so its index is always 0 and its blocks left are ``w_last``. The subtract
  ``w_last - w_index`` is gone. On the RTL before the change, the walker unit
  bench and the top-level runs made 539 such steps, none at another index.
- The working level keeps a one-hot copy of its child's low index bits, which
  selects the store lookup, and flags for a block length of 0 and of 1. Both
  are set as the level loads.
- A push saves the displacement entry of the level's next block
  (Displacement prefetch), 10 bits a saved level.
- The merged-count product is added from two halves in the write cycle
  (Working level and stack). A miss still takes 5 cycles.

Each step was placed with ``make place THREADS=3`` and timed with ``make
walker-ends``, which gives the worst end of each register group with
placement parasitics and ideal clocks. Worst ends in ps:

.. list-table::
   :header-rows: 1

   * - end group
     - before (``af9c4c7``)
     - issue stage, block sums, product (``92e4699``)
     - child select, low-half sums, saved entry (``1fb81e7``)
     - block length flags, one-hot queue heads (``c6fa33a``)
   * - issue stage, element count (``elements``, ``issue_count``)
     - -50.7
     - +78.3
     - +51.3
     - +61.2
   * - issue stage, credits and head
     - -5.3 (``rx_credit``)
     - +48.0 (``head_addr``)
     - +35.5 (``rx_credit``)
     - +35.5 (``head_addr``)
   * - ``w_reps``
     - -9.1
     - +57.8
     - +36.4
     - +40.3
   * - ``w_instance``
     - -11.2
     - +42.4
     - +39.6
     - +41.0
   * - ``w_block``
     - -23.3
     - +41.6
     - +34.6
     - +38.1
   * - ``w_next``
     - -1.8
     - +33.8
     - +35.7
     - +42.0
   * - other working level registers
     - above those
     - above those
     - above those
     - +36.5 (``w_stride``)
   * - saved levels
     - -16.4
     - +45.6
     - +69.4
     - +53.4
   * - ``u_store.product``
     - -5.2
     - +59.9
     - +71.4
     - +45.8
   * - field prefetch
     - +15.6
     - +50.7
     - +69.3
     - +34.4 (``u_fields.index``)
   * - displacement prefetch
     - +26.0
     - +35.1
     - +56.4
     - +63.6
   * - walker
     - -50.7
     - +33.8
     - +34.6
     - +34.4
   * - block
     - -50.7
     - +33.8
     - +32.0 (lane)
     - +31.4 (lane)

The synthesized block has 140,787 cells (46,610 registers) against 141,131
(46,486) before, and the walker alone 30,034 cells (11,068 registers) against
30,241 (10,944). Every test passes with the same figures and cycle counts as
before the change (``make test``, the rates run included).

The walker's worst end went from -50.7 to +34.4 ps, and the walker is no
longer the block's worst unit. It does not show the 40 ps we aim for. On the
last placement four ends stay below it: the field prefetch's index counter
(+34.4 ps), the issue stage's head address (+35.5 ps), ``w_stride`` behind
the walk step's decisions (+36.5 ps) and ``w_block`` (+38.1 ps). The ends
below 40 ps move from one placement to the next, and no register group stays
among them. Synthesis builds each adder and counter just fast enough for its
own wire estimate, as a ripple chain where that fits (the field index counter
was a 24-stage chain on the last placement and met by 69 ps on the one
before), and the placement repair stops once every end keeps the slack it
holds in hand. The ends that the repair has to touch therefore come out a few
picoseconds above the block's worst end, whatever their depth. On all three
placements the walker's worst end stayed within 3 ps of the block's. We read
this as a limit of the flow rather than of the walker's logic, and tried it
once. The floorplan of ``c6fa33a`` was placed again with the placement
repair aiming 10 ps higher, in a copy of the flow scripts outside the tree.
The walker's worst end rose from +34.4 to +54.7 ps (``w_reps[8]``) and the
issue stage's from +35.5 to +71.2 ps, with the block's worst end at
+53.0 ps. The repair inserted 568 more buffers, the cell area grew from
29,349 to 29,375 um2 (placed utilization 60.8% to 60.9%), and the SLVT share
from 7.0% to 8.0%. The 40 ps margin at placement thus comes within reach of
a flow setting, which the flow does not carry, and which was neither routed
nor signed off.

The walker alone (``make synth-walker``) ends at -22.4 ps on the store entry
written from the product halves, against -26.1 ps on the product before, and
at a 40 ps margin (``WALKER_MARGIN=40``) at -42.2 ps on the ``start`` input
with its fan-out left to layout, against -39.5 ps on the operation registers
fed from the ports before. These are the synthesis estimates before any
repair. In the block, ``start`` comes from a register, and the store entries
end at +173.7 ps on the last placement.

The routed layout of that placement (run record Layout of the walker long
paths) closes setup with +10.47 ps at the register bridge's crossing, and the
walker's worst end is +13.9 ps, against -0.04 ps on the groups layout. The
ends that the change took up gained from 17 to 54 ps there. The two worst
walker ends on the routed layout are new. The field prefetch's queue is
written under a walk step decision that follows the ``w_index == w_last``
compare, and the block output's count is selected after the child's store
lookup. Both carry hold buffers that the router's hold repair added.

Early reads
~~~~~~~~~~~

The early reads (commit ``6f4f270``) add to the issue stage the stored masks,
a read of the queue's third entry and the early read logic, all ending in
registers of their own or in the issue register. The expand loop gains one
2-to-1 select, between the stored limit and the registered early limit, in
front of the receive cut. Synthesis at SS, three threads, against the RTL
before them (commit ``f91678d``):

.. list-table::
   :header-rows: 1

   * - figure
     - before the early reads
     - with the early reads
   * - whole block, cells (registers)
     - 141,131 (46,486)
     - 145,747 (47,167)
   * - whole block, cells of the issue stage, crossbar, stage buffer
     - 5,915, 10,803, 6,758
     - 8,327, 12,728, 7,175
   * - whole block, margin by the layout estimate
     - 16 ps
     - 16 ps
   * - walker alone, cells (registers)
     - 30,241 (10,944)
     - 32,661 (11,253)
   * - walker alone, worst end
     - ``u_store/product`` -26.1
     - ``u_issue/g_queue[1].data[172]`` -34.7
   * - walker alone, worst issue stage end in the expand loop
     - ``u_issue/elements`` -14.6
     - none of the 20 worst

The walker's worst end with the early reads is the pack limit of the block
checks' third stage, written into the queue, whose compares now also feed
the stored masks (-9.8 ps before). Storing the masks of each tail unit
alone, and forming their union in the expand stage, took that end off the
list but left the issue register at -29.0 ps and cost 424 more cells in the
walker and 858 in the block, so we kept the union in the queue. No layout was
made with the early reads alone.

Both changes together
~~~~~~~~~~~~~~~~~~~~~

With both changes (commit ``c520cd0``) the stored limits keep the
tail-length index of the long path change, and the early limit selects after
that index. The expand loop thus has the long path structure with the early
reads' one 2-to-1 select in front of the receive cut. Synthesized alone, the
walker has 32,339 cells (11,377 registers) and ends at -23.2 ps on the result
credit, from ``early_ready`` through the take logic. Timed by cell delays
only (``make walker-gate-ends``), the issue stage's worst end is +91.9 ps
against +97.8 ps with the long path change alone.

On the one placement made with both changes, the walker's worst end is
+8.6 ps (``u_issue.rx_credit[10]``, from the one-hot next pointer) against
+34.4 ps, and the block's is -14.2 ps in a lane. The working level, the saved
levels and the product lost 21 to 24 ps as well, although the merge does not
touch them. That placement was not routed (run record Placement of the walker
long paths with the early reads).

Rates
-----

These are the rules that the walker meets. The figures come from the unit
testbench with the default parameters and are in cycles of ``core_clk``. A
block of length 0 takes a cycle, as a block with elements does.

.. list-table::
   :header-rows: 1

   * - case
     - rate
     - measured
   * - vector level with a leaf child, including a change of instance or root
       repeat
     - one block a cycle
     - 64 blocks in 65 cycles
   * - blocks of 8 or more units, one element size, no collision
     - ``LANES`` units a cycle
     - blocks of 9 and 12: 8.00 a cycle
   * - blocks of 8 or more units, one element size, whose heads meet the
       tails before them (a gap of 25 to 31 words modulo 32 for 64-bit
       units)
     - ``LANES`` units a cycle, but where one bank holds three rows within two
       issues (Expand stage)
     - blocks of 9 and 12, gap 31: 8.00; 4-byte blocks of 9, gap 31, and
       split 64-bit blocks of 9: 8.00; blocks of 9, gap 25: 7.48 (``rates``
       operation 64); 4-byte blocks of 10, gap 29: 7.53 (sweep sets)
   * - blocks shorter than ``LANES`` at a collision-free gap
     - as many units a cycle as a block holds, since the walk gives one block
       a cycle (4.00 for 64-bit blocks of 4)
     - expand stage alone, queue kept full: blocks of 4, gap 24 or 32 words:
       8.00
   * - 64-bit blocks of 4 with a gap of 25 to 31 words modulo 32
     - 4 units a cycle, as at every gap
     - expand stage alone, queue kept full: 25 and 26: 5.95, 27: 4.92, 28 to
       31: 4.00
   * - indexed level with a leaf child, including a change of instance or root
       repeat
     - one block a cycle
     - 96 blocks in 97 cycles, 32 blocks of 5 in 33
   * - struct with leaf fields, after its first instance
     - one block a cycle
     - 60 blocks in 61 cycles
   * - struct with a field whose child is a vector of leaves, after its first
       instance
     - one block a cycle
     - 15 instances of 4 blocks in 61 cycles
   * - vector of vectors of leaves
     - one block a cycle
     - 48 blocks in 49 cycles, 16 single-block children in 17
   * - vector of block length 1 of structs whose fields are single-block
       vectors of leaves, after its first instance
     - one block a cycle
     - 200 structs of two fp64 fields: 398 blocks in 400 cycles
   * - vector of block length above 1 or with a negative stride, of structs
       whose fields are leaves or single-block vectors of leaves, after its
       first instance
     - one block a cycle
     - 100 blocks of 2 structs of two fp64 fields, stride 48 or -48 bytes: 398
       blocks in 400 cycles (697 before the groups); 100 structs at a stride
       of -16 bytes: 198 blocks in 200; 40 blocks of 3 at -112 bytes: 238 in
       240 (357); 16 blocks of 7 at 128 bytes: 222 in 224 (269)
   * - push of a child whose own child is derived
     - 1 cycle
     - three levels: 48 blocks and 2 such pushes in 50 cycles
   * - change of root repeat into a struct
     - 3 cycles (push and struct load)
     - 3 root repeats of the 200 structs: 1198 blocks in 1206 cycles
   * - indexed level loaded or returned to
     - 3 cycles before its first block
     - indexed of vectors, 3 root repeats: 124 cycles (107 with the bypass of
       the freeze)
   * - pop, also past levels that have ended
     - free
     -
   * - descriptor store miss
     - 5 cycles
     -

Structs with other derived fields do not reach one block a cycle. A vector of
leaves with more than one block is still pushed once for each block of its
parent, and any other derived field costs a push and the child's load at every
instance. The unit testbench measures these cases and two other grouped
children, of which only the indexed type of leaves gives one block a cycle,
from
the first issue to the end marker, against the RTL before the groups (commit
``ead2083``). A pair is a struct of two fields at 0 and 8 bytes, each a
single-block vector of one fp64, with an extent of 16 bytes.

.. list-table::
   :header-rows: 1

   * - case
     - measured
     - before the groups
   * - 4 blocks of 3 structs at -1100 bytes, whose fields are 2 blocks of 3
       pairs at -40 bytes, 2 vectors of 3 fp64 blocks of 2, and an fp64;
       store slots shared as in the design review's case
     - 300 elements in 629 cycles
     - 671
   * - 4 blocks of 2 indexed types at -200 bytes, each of 3 blocks of 2 pairs,
       root count 2
     - 192 in 476
     - 482
   * - 6 blocks of 2 vectors at -160 bytes, each of 2 pairs
     - 48 in 82
     - 87
   * - 10 blocks of 2 indexed types, each of 2 fp64 elements
     - 40 in 41
     - 77
   * - 30 blocks of 2 structs whose leaf field entry and the single-block
       child of a later field share a store slot
     - 240 in 705
     - 762

In the last case each instance fills one of the two entries. Before the field
step change (Field prefetch) it filled both and took 1023 cycles. The design
review's random grouped types showed the same pattern in a root vector of 4
blocks of 2 structs (seed 3, trial 20), which now takes 33 fills and 3,449
cycles from ``start`` to the end marker, against 45 fills and 3,515 cycles
with the groups before that change and 33 fills and 3,461 cycles before the
groups.

The gap is counted in words from the end of one block to the start of the
next. At a gap of 25 to 31 words modulo 32 the head of the next block reaches
banks that the tail of the block before still holds at the previous row. The
frozen expand stage held those head units, and the rest of the cycle, for the
next issue. With early reads the pack fills its lanes (Expand stage).

The reference model of the expand stage (``model/dte_expand.py``) runs the
frozen stage and the stage with early reads cycle by cycle on the same blocks,
with blocks reaching the queue one a cycle, and checks every bank read, every
held lane's slot and the element order. Its figures for the sweep cases
(blocks of 8 to 17 and 24, every gap from 0 to 31 words, fp64, fp32 and fp32
from 4 modulo 8, 64 blocks each, elements from the first to the last issue,
``model/dte_expand.py --sweep``):

.. list-table::
   :header-rows: 1

   * - 1,056 sweep cases
     - frozen expand stage
     - early reads
   * - under 7.9 elements a cycle
     - 105
     - 14
   * - slower than the frozen stage
     -
     - 0
   * - faster than the frozen stage
     -
     - 109

The top-level testbench gives the same counts on the RTL. We ran the four
sweep sets (``model/gen_cases.py --sweep``) on the RTL with early reads and
on the frozen expand stage (the RTL of commit ``f91678d``), and
``scripts/sweep_rates.py`` reads their logs (elements over the cycles from
the first to the last result beat): 104 cases under 7.9 on the frozen stage
and 14 with early reads, the same 14 as in the model, none slower and 109
faster. Their rates on the RTL:

====  ====  ======  ====  ======  ===========
type  base  blocks  gap   frozen  early reads
====  ====  ======  ====  ======  ===========
fp32     0       9   29     6.78         7.58
fp32     0      10   29     6.74         7.53
fp32     0      11   29     7.41         7.41
fp32     4       9   29     6.78         7.58
fp32     4      10   29     6.74         7.53
fp32     4      11   29     7.33         7.41
fp64     0       9   25     7.20         7.48
fp64     0       9   26     6.70         7.48
fp64     0       9   27     6.00         7.48
fp64     0      10   25     7.44         7.44
fp64     0      10   26     6.67         7.44
fp64     0      11   25     7.33         7.65
fp64     0      11   26     7.33         7.33
fp64     0      13   25     7.43         7.78
====  ====  ======  ====  ======  ===========

In the model the 14 are fp64 blocks of 9 at gaps of 25 to 27 words (7.48), of
10 and 11 at 25 and 26 (7.33 to 7.65) and of 13 at 25 (7.78), and fp32 blocks
of 9 to 11 at a gap of 29 words from 0 and from 4 modulo 8 (7.33 to 7.48). In
each, one bank is asked for three rows within two issues. The early
reads that would help are of units that meet nothing in the next issue, but
whose bank a later issue's early read needs. The model's read chains
(``model/dte_expand.py --chains``, a rate estimate with four slots and no
cycle model behind it) read such units too, looking up to a given number of
issues ahead. With two issues 10 of the 14 reach 7.9, and with four 12 of
them. fp64 blocks of 9 at a gap of 27 words stay at 7.48, and fp32 blocks of
9 from 4 modulo 8 at a gap of 29 reach 7.89. The expand stage would need the
blocks and tails of the issues ahead for that.

The model also compares the two stages on random struct walks (fp64 and
fp32, one to four leaf fields of 1 to 16 elements, 2 to 16 instances), half of
them with blocks one a cycle and half with random gaps between blocks, as a
walk that waits for its store or its fields leaves them
(``model/dte_expand.py --structs 1 9000``, and seed 2):

.. list-table::
   :header-rows: 1

   * - walks
     - one block a cycle
     - random gaps
   * - compared
     - 9,017
     - 8,983
   * - one cycle slower with early reads
     - 3
     - 20
   * - faster with early reads
     - 894
     - 709

No walk is slower by more than one cycle. In every slower walk the early
reads let a pack take a whole short block, so the next issue comes to the end
of a block before the walk has queued the one after it. The tail then goes
alone, or the head register reloads, which costs a cycle that the frozen stage
loses elsewhere in the same walk or not at all. Once a walk is limited by
the blocks the walk gives, any change of the pack moves these points.

The RTL shows the same. The design review ran about 3,300 struct walks on
both RTLs and found four struct operations and two random struct copies that
end one cycle later with early reads, with the first result beat at the same
cycle. The ``errors`` set ends with all six. Run plain (``+set=errors``), they
give these cycles from the first to the last result beat:

.. list-table::
   :header-rows: 1

   * - struct, ``COUNT``, ``BASE``
     - frozen
     - early reads
   * - fp32 {4 at 92, 6 at 144, 1 at 56, 9 at 224}, extent 412, 13, 0x8004,
       ``COPY`` and ``SUM``
     - 49
     - 50
   * - fp64 {4 at 88, 5 at 256, 1 at 256, 9 at 328}, extent 544, 15, 0,
       ``COPY`` and ``SUM``
     - 65
     - 66
   * - fp32 {3 at 68, 3 at 188, 1 at 64, 11 at 120}, extent 328, 15, 0x8004,
       ``COPY``
     - 56
     - 57
   * - fp64 {1 at 400, 2 at 112, 1 at 304, 9 at 16}, extent 704, 7, 0,
       ``COPY``
     - 25
     - 26

An issue trace of the first one on both RTLs shows the cause. The walk
gives the blocks one a cycle, and the stage mostly waits on it. Whenever an
issue ends two blocks while the block after them has not reached the queue,
the head register is empty for a cycle. In the last instance the frozen
stage takes the 4-element field in two issues, the second with the
6-element field, and the 1-element field has reached the queue by then. With
early reads the 4-element field goes whole with the tail of the instance
before, and the next issue takes the 6-element and the 1-element field (6 + 1
units). The 9-element field reaches the queue a cycle later, so the head
register is empty for that cycle. Both stages then need two issues for the
9-element field, and the walk with early reads ends one cycle later.

A trial rule in the model held early reads back when the pack would take the
whole of the next block and the queue held no block after it. In 6,000 random
walks (``--structs`` seeds 1 and 2, 3,000 each) it removed the one slower
walk with blocks one a cycle, but left 6 slower walks with random gaps
against 7 without it, and 15 fewer walks were faster. The rule cannot know
when the next block will arrive, so it does not remove the exception, and we
did not take it into the RTL.

In the top-level testbench the 200 structs of two fp64 fields give 1.018
elements a cycle, and so do the 100 blocks of two such structs at a stride of
48 and of -48 bytes (0.585 before the groups). The expand stage packs two of the one-element blocks into
each issue, so the walk step sets the rate.

The first issue comes 12 cycles after ``start`` when the root misses the
store. Of these, the block checks, the queue and the head load take 5 cycles
from a block to its first issue.
