Taniwha-DTE interface
=====================

Taniwha-DTE walks a datatype description, gathers the elements of that type
from its 64 KiB staging buffer, combines each one with the matching element of
the receive stream where the operation asks for it, and sends the packed
result on the result stream. This document gives what is seen at the ports and
registers. Everything a testbench needs to check the block is here.

Ports
-----

All stream ports are AXI4-Stream. The receive port drops the kept bytes that
follow a null byte in a beat (Operations), so the receive path must send each
beat's data bytes from byte 0 with no null byte between them. A beat is
transferred on a rising edge of
``core_clk`` at which ``tvalid`` and ``tready`` are both high. Byte ``j`` of a
beat is ``tdata[8*j+7:8*j]`` and is qualified by ``tkeep[j]``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 855 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``mgmt_clk``
     - in
     - 1
     -
     - management clock, 10 ns, asynchronous to ``core_clk``
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management domain reset, active low
   * - ``rx_tdata``
     - in
     - 512
     - core
     - receive stream data, packed elements of the peer
   * - ``rx_tkeep``
     - in
     - 64
     - core
     - receive byte enables
   * - ``rx_tlast``
     - in
     - 1
     - core
     - last beat of a receive packet
   * - ``rx_tvalid``
     - in
     - 1
     - core
     - receive beat valid
   * - ``rx_tready``
     - out
     - 1
     - core
     - receive beat accepted
   * - ``res_tdata``
     - out
     - 512
     - core
     - result stream data
   * - ``res_tkeep``
     - out
     - 64
     - core
     - result byte enables
   * - ``res_tlast``
     - out
     - 1
     - core
     - last beat of a result packet
   * - ``res_tvalid``
     - out
     - 1
     - core
     - result beat valid
   * - ``res_tready``
     - in
     - 1
     - core
     - result beat accepted by the transmit scheduler
   * - ``fill_tdata``
     - in
     - 512
     - core
     - host fill data, eight 64-bit words
   * - ``fill_tkeep``
     - in
     - 64
     - core
     - fill byte enables
   * - ``fill_tlast``
     - in
     - 1
     - core
     - last beat of a fill packet
   * - ``fill_tvalid``
     - in
     - 1
     - core
     - fill beat valid
   * - ``fill_tready``
     - out
     - 1
     - core
     - fill beat accepted
   * - ``reg_req``
     - in
     - 1
     - mgmt
     - register access request
   * - ``reg_we``
     - in
     - 1
     - mgmt
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - mgmt
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - mgmt
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - mgmt
     - read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - mgmt
     - access complete, high for one ``mgmt_clk`` cycle
   * - ``reg_irq``
     - out
     - 1
     - mgmt
     - interrupt, high while ``STATUS.DONE`` and ``IRQ_ENABLE.DONE`` are set.
       It follows a change of ``DONE`` or ``IRQ_ENABLE.DONE`` within four
       ``mgmt_clk`` cycles, and again within eight ``mgmt_clk`` cycles after
       ``mgmt_rst_n`` is released
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - both
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs

``scan_en`` and ``scan_mode`` must be 0 in functional mode. The RTL drives
``scan_out`` low. Chains are stitched in the layout.

Register port
-------------

An access starts when ``reg_req`` is high at a rising edge of ``mgmt_clk``.
The requester holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable until the cycle in which ``reg_ack`` is high. That cycle completes the
access, and ``reg_rdata`` is valid in it. After a management reset,
``reg_rdata`` is 0 until the first read completes. If ``reg_req`` is still high
in the next cycle, a new access starts. An access that meets no reset
completes within eight ``mgmt_clk`` cycles of the edge at which it starts, or
within eleven cycles of the first edge after the release of ``mgmt_rst_n`` if
that is later.
``reg_ack`` is never held back by an operation.

Registers
---------

Addresses are 32-bit word addresses on ``reg_addr``. Reads of addresses that
are not listed return 0, and writes to them are ignored. Bits that no field
names read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - R
     - 0x44544501
     - fixed identifier
   * - 0x001
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``START``: writing 1 starts an operation. Reads return 0
   * - 0x002
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``BUSY``, bit 1 ``DONE`` (W1C), bit 2 ``REJECTED`` (W1C),
       bit 3 ``FILL_DROPPED`` (W1C), bit 4 ``FILL_PENDING``, 1 while a fill
       beat that the port has taken still has a word to write,
       bits 11:8 ``ERROR`` of the last operation
   * - 0x003
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 ``DONE``
   * - 0x004
     - ``ROOT``
     - RW
     - 0
     - bits 7:0 root descriptor index
   * - 0x005
     - ``COUNT``
     - RW
     - 0
     - bits 23:0 repeat count of the root type
   * - 0x006
     - ``BASE``
     - RW
     - 0
     - bits 31:0 staging-buffer byte address of the first instance, signed
   * - 0x007
     - ``MODE``
     - RW
     - 0
     - bits 2:0 operator, bits 5:4 element type
   * - 0x008
     - ``FILL_BASE``
     - RW
     - 0
     - bits 15:6 staging-buffer byte address of the first fill beat;
       bits 5:0 read 0
   * - 0x009
     - ``ELEMENTS``
     - R
     - 0
     - elements sent by the last operation
   * - 0x400 to 0x7FF
     - descriptor window
     - RW
     - kept
     - 1024 words: descriptor entry ``a[9:2]``, word ``a[1:0]``
   * - 0x800 to 0xBFF
     - displacement window
     - RW
     - kept
     - 1024 signed 32-bit displacements, entry ``a[9:0]``

Operators in ``MODE[2:0]``: 0 ``COPY``, 1 ``SUM``, 2 ``MIN``, 3 ``MAX``,
4 ``AND``, 5 ``OR``, 6 ``XOR``. The value 7 is taken as ``COPY``.
Element types in ``MODE[5:4]``: 0 int32, 1 int64, 2 fp32, 3 fp64.

``ROOT``, ``COUNT``, ``BASE`` and ``MODE`` are copied when an operation starts.
Writes to them while an operation runs are accepted and act on the next
operation. ``STATUS.DONE`` is also cleared by a ``START`` that is accepted.

The window words are 32-bit parts of 64-bit rows. Word 0 of a descriptor entry
is bits 31:0 of the entry's first 64-bit word, word 1 its bits 63:32, word 2
bits 31:0 of the second 64-bit word and word 3 its bits 63:32. Displacement
entry ``i`` is kept in half ``i[1]`` of row ``i[9:2]`` of displacement memory
``i[0]``. A window write reads the row, merges the new half and writes the row
back, so the other half keeps its value (single displacement writes are safe).
The window contents are not cleared by either reset.

Outcomes of accesses that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write or read of either window while ``BUSY``
     - acknowledged at once without touching the memories. A read returns 0.
       ``STATUS.REJECTED`` is set
   * - ``START`` while ``BUSY``
     - ignored, ``STATUS.REJECTED`` is set
   * - ``START`` while fill words are pending
     - the operation starts once the words pending at the ``START`` are
       written, so it gathers every fill beat accepted before the ``START``
       access started. A beat accepted during the access is gathered old or
       new
   * - write to ``ROOT``, ``COUNT``, ``BASE`` or ``MODE`` while ``BUSY``
     - accepted, used by the next operation
   * - write to ``FILL_BASE`` during a fill packet
     - the next fill beat goes to the new base
   * - access while ``core_rst_n`` is asserted
     - waits, and completes after the core reset ends
   * - access in progress when ``mgmt_rst_n`` is asserted
     - gets no ``reg_ack``. A write may or may not have taken effect
   * - access in progress when ``core_rst_n`` is asserted
     - completes once. If the core side had already acknowledged it, it
       completes with the data read before the reset, possibly while the core
       reset is still asserted, since a core reset does not take back an
       acknowledge. Otherwise it is performed again after the core reset ends,
       on the reset register values

Descriptors
-----------

A descriptor entry is 128 bits, two 64-bit words. There are 256 entries.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - word 0, 2:0
     - ``kind``
     - 1 vector, 2 indexed, 3 struct, 4 field. Other values are unknown
   * - word 0, 3
     - ``leaf``
     - 1: the child is an element of type ``ltype``; 0: the child is entry ``child``
   * - word 0, 5:4
     - ``ltype``
     - element type of a leaf child, coded as ``MODE[5:4]``
   * - word 0, 15:8
     - ``child``
     - descriptor index of a derived child
   * - word 0, 39:16
     - ``count``
     - vector and indexed: blocks; struct: fields
   * - word 0, 63:40
     - ``blocklen``
     - children in each block (vector, indexed, field)
   * - word 1, 31:0
     - ``offset``
     - vector: stride in bytes between blocks (signed); indexed: bits 9:0 first
       displacement entry; struct: bits 7:0 first field entry; field:
       displacement in bytes (signed)
   * - word 1, 63:32
     - ``extent``
     - bytes between consecutive instances of this type (unsigned). Not read
       for a field entry

Bits not named are ignored, and so are the fields that an entry's kind does
not use (a field entry's count and extent, a struct's block length, the child
of a leaf, the ltype of a derived child, and the offset bits above the first
entry of an indexed type or struct). The extent of a leaf is its element size: 4 bytes
for int32 and fp32, 8 for int64 and fp64.

A type ``T`` placed at byte address ``A`` gives its elements in this order:

- vector: for block ``j`` from 0 to ``count-1``, for ``k`` from 0 to
  ``blocklen-1``, the child at ``A + j*stride + k*extent(child)``;
- indexed: for block ``j``, for ``k``, the child at
  ``A + disp[(first + j) mod 1024] + k*extent(child)``;
- struct: for field ``f`` from 0 to ``count-1``, the field entry
  ``E = (first + f) mod 256``, then for ``k`` from 0 to ``blocklen(E)-1`` the
  child of ``E`` at ``A + offset(E) + k*extent(child(E))``.

An operation places instance ``r`` of the root, for ``r`` from 0 to
``COUNT-1``, at ``BASE + r*extent(root)``. Addresses are computed exactly:
every value that the fields can produce fits the engine's 64-bit signed
arithmetic, so no address aliases into the buffer.

The root is level 1, and each derived child adds a level. A struct's field
entries are part of its level. A leaf adds no level. A type deeper than eight
levels is an error.

Operations
----------

An operation is started by writing 1 to ``CONTROL.START``. It sends exactly one
result packet, ended by ``res_tlast``. A reduce also consumes exactly one
receive packet, through its ``rx_tlast``. ``BUSY`` stays high until the last
result beat has been accepted and, in a reduce, the receive packet has been
consumed. ``DONE`` and ``ERROR`` are then set, ``ELEMENTS`` gives the
elements sent, and the engine takes the next ``START``.

- ``COPY`` sends the gathered elements in type order. Each element keeps its
  leaf's size, so a struct of fp64 and int32 fields gives the host's
  serialization (little-endian elements, no padding). ``MODE[5:4]`` is not
  used.
- A reduce (``SUM``, ``MIN``, ``MAX``, ``AND``, ``OR``, ``XOR``) combines the
  gathered element ``i`` with element ``i`` of the receive packet, which is
  bytes ``i*s`` to ``i*s+s-1`` of the packet for element size ``s``. The result
  element ``i`` is sent in its place.

The receive packet's bytes are taken in order. In every beat, only the bytes
below the first zero bit of ``rx_tkeep`` are used; the rest are dropped.

The result packet of ``N`` bytes has ``max(1, ceil(N/64))`` beats. Every beat
but the last is full. The last beat carries ``res_tlast`` and keeps bytes
``0`` to ``(N-1) mod 64``; with ``N = 0`` it is a null beat (``res_tkeep``
all low). Bytes that ``res_tkeep`` does not keep are driven 0.

Host reference
~~~~~~~~~~~~~~

Results equal those of x86-64 SSE2 scalar instructions with the default
``MXCSR`` (round to nearest even, no flush to zero, no denormals-are-zero,
exceptions masked), with the gathered element as the first operand ``a`` and
the received element as the second operand ``b``.

.. list-table::
   :header-rows: 1

   * - operator
     - int32, int64
     - fp32, fp64
   * - ``SUM``
     - ``a + b`` modulo 2^32 or 2^64
     - ``ADDSS``, ``ADDSD``
   * - ``MIN``
     - signed minimum
     - ``MINSS``, ``MINSD``: ``a < b ? a : b``
   * - ``MAX``
     - signed maximum
     - ``MAXSS``, ``MAXSD``: ``a > b ? a : b``
   * - ``AND``, ``OR``, ``XOR``
     - bitwise
     - rejected

Floating-point detail:

- Sum: if ``a`` is a NaN the result is ``a`` made quiet (bit 22 or 51 set,
  payload and sign kept); otherwise if ``b`` is a NaN, ``b`` made quiet;
  otherwise the sum of two infinities of opposite sign is the default NaN
  (0xFFC00000, 0xFFF8000000000000). Subnormal inputs and results are kept.
  An exact zero sum is +0, except that -0 + -0 is -0. Overflow gives an
  infinity of the sum's sign.
- Min and max compare numerically. A NaN in either operand gives ``b``
  unchanged, a signalling NaN too. Two zeros of any signs give ``b``.

Errors
------

An operation that meets an error sends the results of every element before the
failing one in type order, then closes its result packet (the remaining bytes
under ``res_tkeep`` with ``res_tlast``, or a null beat). In a reduce, the
receive packet is then discarded through its ``rx_tlast``.

.. list-table::
   :header-rows: 1

   * - ``ERROR``
     - name
     - case
   * - 0
     - none
     -
   * - 1
     - ``DEPTH``
     - a type deeper than eight levels
   * - 2
     - ``RANGE``
     - an element not wholly inside bytes 0 to 65535
   * - 3
     - ``ALIGN``
     - an element address not a multiple of 4 bytes, or, in a reduce, a 64-bit
       element not at a multiple of 8 bytes
   * - 4
     - ``KIND``
     - an unknown kind, a field entry used as a type, or a struct whose field
       slot holds an entry that is not a field
   * - 5
     - ``RX_SHORT``
     - the receive packet ended before the element's bytes
   * - 6
     - ``RX_LONG``
     - the receive packet holds bytes after the last element's
   * - 7
     - ``TYPE``
     - a bitwise operator on a floating-point type (rejected at start), or a
       leaf type other than ``MODE[5:4]`` in a reduce

A ``DEPTH`` or ``KIND`` error counts where the walk reaches the faulty
descriptor, even if it would give no element. The root when ``COUNT`` is 0,
the child of a level with a count or block length of 0, and the field entries
of a struct with no fields are not reached and give no error. A leaf ``TYPE``
error counts at the first element of that leaf. An element with several
errors gives the first of ``TYPE``, ``ALIGN``, ``RANGE`` and ``RX_SHORT``. A
rejected start is an operation that
sends one null beat with ``res_tlast`` and, in a reduce, discards one receive
packet. A 64-bit element at an address that is 4 but not 8 modulo 8 is
allowed in a ``COPY`` and is moved as two 32-bit pieces.

An operation with no elements (``COUNT`` 0, a count or block length of 0)
sends one null beat. A reduce with no elements consumes one receive packet,
which must hold no bytes (one beat with ``rx_tkeep`` all low and ``rx_tlast``),
else ``RX_LONG``.

Host fill
---------

The fill stream writes the staging buffer. Beat ``n`` of a packet is written
at byte address ``FILL_BASE + 64*n``. After a beat with ``fill_tlast`` the next
beat starts again at ``FILL_BASE``. Word ``w`` of a beat (``fill_tdata`` bits
``64*w+63`` to ``64*w``) is written only when its eight keep bits are all set.
A word with only some keep bits set, or one that lies past byte 65535, is
dropped and sets ``STATUS.FILL_DROPPED``. A word with no keep bits is skipped.

Fill writes yield to gather reads bank by bank, so fill never changes gather
latency. A fill word that has waited 16 cycles makes the walker skip one issue
cycle, which bounds the wait. The order of a fill write and a gather read of
the same word during an operation is free: the gather sees the old or the new
word. A fill write to a word that an early read of the expand stage has
already read is allowed, since the order of fill and gather is free and the
reads of one word still follow element order. An operation starts once the
fill words pending at its ``START`` are written (see above). The fill port accepts one beat a
cycle while no gather uses its banks.

Resets
------

Each reset is synchronized to its own clock for both assertion and release.
The synchronized reset first closes the domain's ports: ``rx_tready``,
``fill_tready`` and ``res_tvalid`` low for the core reset, ``reg_ack`` and
``reg_irq`` low for the management reset. One edge later the rest of the
domain resets, through a pipelined reset tree. No port accepts a transfer while
the logic behind it is in reset, and a beat accepted on the last open edge
goes to logic that is not yet in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - every core register: the operation, the receive and result buffers,
       the pending fill words, the registers at their reset values, the core
       side of the register bridge but for an acknowledge already given. The staging buffer and both windows keep
       their contents
   * - ``mgmt_rst_n``
     - 8 ``mgmt_clk`` cycles
     - the management side of the register bridge and the interrupt
       synchronizer. A running operation is not affected

Both clocks must run during a reset. After ``core_rst_n`` is released the ports
reopen within eight ``core_clk`` cycles, once the logic behind them has left
reset. A beat offered in the first cycle
after the release waits for ``tready``.

The core reset drops beats held in the receive and result buffers, and with
them the packet boundaries. The receive path, the host DMA and the transmit
scheduler must therefore be reset with ``core_rst_n`` (or flushed to a packet
boundary) before they offer or take the next beat.

``scan_mode`` bypasses both reset synchronizers and forces every clock gate
open.
