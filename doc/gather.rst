Gather path
===========

The gather path takes the walker's issue bus at edge 0 and delivers operand A
to the lanes at edge 5, in exactly five cycles for every bank. Three units make
it up: the stage buffer (``dte_stage_buffer``) holds the 32 banks with their
request and read registers, the crossbar (``dte_crossbar``) moves any bank to
any lane, and the fill unit (``dte_fill``) turns host fill beats into bank
writes that take whatever bank cycles the gathers leave free. The edges and
unit signals are those of the Taniwha-DTE specification (Gather pipeline, Unit
signals).

Stage buffer
------------

The buffer is word-interleaved. Word address bits 4:0 pick the bank and bits
12:5 the row, so a run of consecutive words spreads over all 32 banks. Each
bank is a ``dte_sram_256x64`` placed as ``gen_bank[N].u_sram``.

Bank request logic
~~~~~~~~~~~~~~~~~~

Every cycle, each bank looks at the issue bus and at the one fill word that can
reach it. Fill word ``w`` only ever targets banks with ``b mod 8 = w``, so a
bank never has to choose between fill words.

- A bank that any reading lane (``iss_read``) or early read names is given a
  read of that row. The rows of all reads that hit the bank are ORed
  together, which is safe because the walker sends only one row per bank in
  an issue cycle. A held lane reads no bank.
- Otherwise, if the fill word's address selects the bank, the word is written.
  ``fill_wr_done[w]`` is high in the same cycle, and the fill unit frees the
  word's slot at the next edge.
- Otherwise the bank is idle, and its enable drops at the next edge.

The decision is loaded into the bank request register (``ce``, ``we``, row and
write data) at edge 1, and the macro captures it at edge 2. The bank read
register loads at edge 3, only in the cycle after a read, because the macro's
read port holds no data after a cycle without one.

``fill_wr_done`` is computed from the issue bus and the fill word addresses
directly, with its own bank comparators, rather than by collecting the grants
of four banks. It gives the same answer and keeps the acknowledge out of the
bank farm.

Clock gates
~~~~~~~~~~~

Each bank has two gates. The request gate is open while the bank has a
request or its enable is still high (so that it can drop), and the read gate
is open in the cycle after a read. We split them so that the read register
holds its word without a recirculating mux, which saves 2048 muxes over a
single gate. Both are open while ``rst`` is high.

Only the control bits (``ce``, ``we`` and the read flag) have a reset. The row,
write data and read data are loaded before anything uses them.

Crossbar
--------

The crossbar delays each lane's bank number, half and size alongside the
bank pipeline, and uses the bank number to pick one of the 32 read registers.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - content
   * - 1, 2
     - stage 1 and 2
     - lane valid, bank number, half, size
   * - 3
     - stage 3
     - lane valid, one-hot bank select (32 bits a lane), half, size
   * - 4
     - crossbar register
     - 64 bits a lane, the AND-OR of the one-hot select with ``bank_rdata``
   * - 5
     - operand A
     - ``opa_valid``, ``opa_wide`` and ``opa_data``

The select is decoded to one-hot at edge 3, so the 32-to-1 selection at edge 4
is a single AND-OR level of wide gates with no decoder in front of it.

Hold slots
~~~~~~~~~~

The crossbar has four hold slots of 64 bits for the expand stage's early
reads (Walker, Expand stage). Slot s takes only words whose bank bits 1:0 are
s, so it selects among eight banks. The early read's bank bits 4:2 travel with
the lane stages and are decoded at edge 3, and the slot loads the named bank
read register at edge 4, as a crossbar register would. A held lane's one-hot
select at edge 3 names the slot of its bank bits 1:0 in place of a bank, so
the AND-OR at edge 4 has 36 inputs. The slot a held lane reads was loaded at
an earlier edge 4, and a slot loads again only with a later issue's early
reads, so the lane sees the word of its early read. Each slot has its own
clock gate, open in the cycle it loads. At edge
5 a 4-byte element is taken from the half that ``iss_half`` named and placed in
bits 31:0, with bits 63:32 zero, and an 8-byte element passes whole.

Lane valid bits run on the free clock with a reset. Stages 1 to 3 have one gate
each, open when any lane of the stage is valid. The crossbar and operand A
registers have a gate per lane, open when that lane is valid, so their data
holds between elements and is not reset.

Fill
----

Beat handling
~~~~~~~~~~~~~

A beat is taken from the fill port into the port register beside the pins.
Its address is assigned as it is taken: the first beat after reset, after a
``fill_tlast`` beat or after a ``fill_base_write`` pulse starts at
``FILL_BASE``, and each further beat is 64 bytes on. The address counter stops
once it passes byte 65535, so a long packet never wraps into the start of the
buffer. A beat taken in the same cycle as the ``fill_base_write`` pulse still
follows the old sequence, because the register write has not completed when
the beat is taken.

The keep bits are decoded at the port into eight word-write flags and one
drop flag, so the bank grants later meet only these nine bits:

- a word with all eight keep bits set, inside the buffer, is written;
- a word with only some keep bits set, or with any keep bit set past byte
  65535, is dropped, and the beat gives one ``fill_dropped`` pulse when it
  leaves the port register;
- a word with no keep bits is skipped without a pulse.

Fill arbitration
~~~~~~~~~~~~~~~~

There are eight pending word slots, one for each word of a beat. A beat leaves
the port register when every word it writes has a slot that is empty or whose
word is taken by its bank in that cycle. The words then load their slots, and
each slot holds its word address and data until its bank takes it.

``fill_tready`` comes from a register and is ANDed with ``port_close``, so it is
low in every cycle in which the port is closed. The ready register cannot know
the bank grants of the cycle in which the next beat arrives. We therefore keep
a skid register behind the port register. When a beat arrives behind one that
cannot move, the stalled beat is parked in the skid register and ready drops.
The skid register is only ever full while the port register is, so with the
banks free the port takes one beat a cycle.

Every slot counts the cycles it has waited. ``fill_starved`` is high while any
slot has waited 16 cycles or more, and the walker then leaves one issue cycle
empty, in which every pending word is taken. ``fill_idle`` is high when the port
register and all slots are empty, and drives ``STATUS.FILL_PENDING``.

At the ``start`` pulse the unit counts the beats held in the port and skid
registers (one taken in that cycle included) and marks the slots then
pending. Beats leave in order, so the words that the counted beats load are
marked as well. ``fill_drained`` is high once every marked word is written,
and the walker runs from then on. Beats taken after the start are written
beside the gather and do not hold the operation back.

Gate depth
----------

Depths are logic levels on the worst path of each stage after synthesis of the
unit alone at the slow corner. The slack is against 855 ps with an ideal clock
and 100 ps at the unit's ports.

.. list-table::
   :header-rows: 1

   * - stage
     - from, to
     - levels
     - slack
   * - edge 0 to 1
     - issue bus to bank request register and request gate
     - 9 to 10
     - 200 ps
   * - edge 0 to fill
     - issue bus to ``fill_wr_done``
     - 7
     - 372 ps
   * - fill slots
     - head beat and ``fill_wr_done`` to slot gates, slot valid and wait
       counters
     - 8 to 12
     - 220 ps
   * - edge 3
     - stage 2 bank number to one-hot select
     - 3
     - 622 ps
   * - edge 4
     - one-hot select and ``bank_rdata`` to crossbar register
     - 4
     - 361 ps
   * - edge 5
     - crossbar register to operand A
     - 4
     - 324 ps

The path from the walker's issue register through ``fill_wr_done`` to the
fill slots crosses three units in one cycle. It is the one to watch in the
layout, because the walker, the fill port and the bank farm are far apart.

Unit testbench
--------------

The unit testbench drives the three units together as the walker and the
host would. It fills the whole buffer, gathers random words through the issue
bus under the one-row-per-bank rule and checks every operand A against a
model of the buffer in exactly the fifth cycle after its issue. It also
checks, cycle by cycle, that a fill word is taken exactly when its bank is
free of gathers, that each bank is enabled only in the cycle after a request,
and that ``fill_starved`` follows the wait of each slot. The runs cover keep
patterns, packets past byte 65535, refills, base changes in a packet, fill
beside a full gather load, starvation with and without the walker's skip, and
a reset with words pending. Beside the fill traffic it also sends early reads
into the hold slots, one a slot at random, and checks that no fill word is
taken in a bank that an early read uses. It counts the word-cycles in which a
fill word waited for an early read alone (110 on the RTL) and fails if there
are none.
