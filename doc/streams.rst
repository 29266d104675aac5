Receive and result streams
==========================

The receive aligner sits between the receive port and the operand B registers
of the lanes. The packer and the result buffer sit between the lane result
registers and the result port. This note gives their buffer depths, the credit
loops that those depths cover and the packer's stages. Signal names follow the
Taniwha-DTE specification (Unit signals).

Receive aligner
---------------

We compact the receive stream as it enters. The interface drops every byte at
and after the first zero bit of ``rx_tkeep``, so a beat in the middle of a
packet may carry any number of bytes, and an element can straddle beats at any
byte. Operand B extraction must never stall, so each beat is merged into a
dense copy of the packet in which every entry but the last holds 64 bytes. The
element offsets in that copy are multiples of 4 bytes, and the extraction
shifter works on 4-byte units over two entries.

The path has four parts:

- The receive port register takes ``rx_tdata``, ``rx_tkeep`` and ``rx_tlast``
  beside the pins.
- The compaction stage masks the beat to its leading bytes, shifts it by the
  fill of the open tail entry and writes the tail entry and, when it
  overflows, the next one. Even and odd entries have their own write bus, so
  both writes happen in one cycle. A copy of the tail entry is kept in a
  register so that the merge never reads the buffer.
- The buffer holds 12 entries of 64 bytes, each behind its own clock gate.
- The head window reads the entry at the read pointer and the one after it
  (one read from each bank), shifts them by the read offset in 4-byte units and
  loads the operand B registers at edge 5.

Every accepted beat leaves a record (byte count and ``rx_tlast``) in a 12-entry
report queue. Records are reported one a cycle between ``rx_start`` and the
record that carries ``rx_tlast``, so beats of the next packet wait in both
queues until the next ``rx_start``. A record is written in the same cycle as
the beat's bytes, so every reported byte can already be extracted.

The last flag of the head entry and the head record are read through a
compare of their pointer with each of the 12 entries. The 4-bit ring pointers
never pass entry 11, but an indexed read would give an unknown value for 12
to 15, which the equivalence check would have to take as a don't-care. The
decode gives 0 there instead.

The issue bus is delayed by four registers. A reduce issue of ``k`` elements
of size ``s`` advances the read position by ``k*s`` bytes and frees the head
entry when it has been read through, except for a packet's last entry, which
is kept for the discard. The end marker of a reduce starts the discard, which
frees one entry a cycle up to the entry that carries the last flag. It then
waits until the packet's last record has been reported and pulses
``rx_packet_done``.

Receive credit loop
~~~~~~~~~~~~~~~~~~~

``rx_tready`` comes from a register. It is computed as if the beat that it
admits had already arrived, and it counts the beat in the port register, the
closed entries and a partly filled tail entry. Compaction never adds to that
count, because a beat fills at most one more entry than it closes. The same
rule is applied to the report queue, which bounds a packet of very short beats.

A beat takes these edges from the port to the entry it frees:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - a
     - beat accepted into the port register
   * - a+1
     - bytes in the buffer, record written
   * - a+2
     - report register
   * - a+3
     - walker credit and issue register (edge 0)
   * - a+8
     - operand B register (edge 5), head entry freed
   * - a+9
     - ``rx_tready`` high again for a new beat

An entry is therefore held for about 9 cycles at 64 bytes a cycle, and the 12
entries leave 3 beats of margin. In the testbench the stream runs at full rate
without a gap once the walker claims 64 bytes a cycle. Stalls remain only where
a packet filled the buffer before its ``rx_start``.

Packer
------

The packer has two register stages and never stalls.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - logic
   * - 11
     - lane compaction
     - running sum of lane sizes in 4-byte units, each lane shifted to its
       offset, OR of the lanes
   * - 12
     - beat assembly
     - compacted data shifted by the accumulator fill, merged, and one beat
       emitted when 64 bytes are exceeded, a held full beat meets more data,
       or the end marker arrives

A full beat stays in the accumulator until the next data or the end marker
shows whether it carries ``pk_last``. The end marker emits the accumulator as
the last beat (full, partial, or null when the packet is empty) and clears it.
Unkept bytes are zero because only valid lane bytes are ever merged.

Synthesis of the packer alone at the slow corner gives about 15 gate levels
for the compaction stage (the running sum drives the lane shifters) and about
9 for the assembly stage. Both stages meet 855 ps in the synthesis estimate,
with 3 ps to spare and 100 ps taken at each port. The lane shifters are the
first place to look if the lanes' output registers arrive late.

Result buffer
-------------

The buffer holds ``RESULT_DEPTH`` beats: ``RESULT_DEPTH - 1`` queue entries
and the result port register. Each entry and the port register have their own
clock gate. A beat from the packer goes straight into the port register when
the queue is empty and the port is free. ``res_tvalid``, ``res_tdata``,
``res_tkeep`` and ``res_tlast`` come from the port register, and ``res_tvalid``
is held low while ``port_close`` is high. ``credit_return`` and
``packet_done`` are registered one cycle after the accepted beat.

Result credit loop
~~~~~~~~~~~~~~~~~~

The walker takes a result credit at edge 0 for the issue that completes a
beat. That beat reaches the port register at edge 13, or one issue later when
it is the held full beat. It can be accepted at edge 14, ``credit_return`` is
seen at edge 15, and the walker can spend it at edge 16. About 16 beats are
therefore in flight at full rate, and the remaining 8 of the 24 let the walker
keep issuing through short pauses of ``res_tready``. The walker never holds
more credits than entries, so the buffer cannot overflow. The testbench checks
this with an assertion on the number of beats held.

Sizes
-----

Cell counts are from synthesis of each unit alone at the slow corner with
low-threshold cells. Every unit meets 855 ps in the synthesis estimate.

.. list-table::
   :header-rows: 1

   * - unit
     - storage
     - cells
     - registers
     - clock gates
   * - receive aligner
     - 12 entries of 64 bytes, 12 records
     - 25,300
     - 7,930
     - 14
   * - packer
     - accumulator and two stages
     - 9,900
     - 1,570
     - 3
   * - result buffer
     - 23 entries and the port register
     - 23,900
     - 13,870
     - 24

Verification
------------

The unit testbench drives the three units with a model of the walker that
keeps to both credits. It checks every operand B lane, every report, each
``rx_packet_done`` and every result beat with its keep and last flag. Random
runs cover 4-byte and 8-byte elements, mixed sizes in a copy, beats of any
byte count with junk after the first zero keep bit, empty packets and null
beats, short and long receive packets, gaps on the receive port, pauses of
``res_tready``, and packets that arrive before their ``rx_start``. The
``+full_rate`` run keeps both streams at one beat a cycle. The ``+overcommit``
run ignores the result credit and must fail on the overflow assertion.
