Taniwha-DTE specification
=========================

Taniwha-DTE is the datatype pack-and-reduce engine of the NIC. Software loads a
datatype description and the host's data, starts an operation, and the engine
walks the type, gathers its elements from the staging buffer, optionally
combines each one with the matching element arriving on the receive stream,
and sends the packed result to the transmit scheduler. The block is flat, in
ASAP7, with the core clock at 855 ps and 36 SRAM macros of 256x64. The ports,
registers and results are specified in the interface document (Taniwha-DTE
interface). This document gives the structure that meets them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - reset synchronizers
     - ``dte_reset_sync``
     - each
     - synchronize a reset, close the ports, drive the reset tree
   * - register bridge
     - ``dte_reg_bridge``
     - both
     - four-phase request and acknowledge between ``mgmt_clk`` and ``core_clk``
   * - registers
     - ``dte_regs``
     - core
     - control, status, interrupt, operation parameters, window access
   * - walker
     - ``dte_walker``
     - core
     - descriptor and displacement memories, eight-level stack, block queue,
       expand stage, credit
   * - stage buffer
     - ``dte_stage_buffer``
     - core
     - 32 banks of 256x64, bank request and read registers, fill writes
   * - gather crossbar
     - ``dte_crossbar``
     - core
     - any bank to any lane, half select, operand A registers
   * - receive aligner
     - ``dte_rx_aligner``
     - core
     - receive buffer, byte credit reports, operand B registers, packet discard
   * - lanes
     - ``dte_lane``
     - core
     - one 64-bit reduction lane each
   * - packer
     - ``dte_packer``
     - core
     - compacts lane results into 64-byte beats
   * - result buffer
     - ``dte_result_buffer``
     - core
     - 24-beat buffer, result port, credit return
   * - fill
     - ``dte_fill``
     - core
     - fill port, pending words, fill addresses
   * - wrappers
     - ``dte_sram_256x64``, ``dte_clock_gate``, ``dte_sync``, ``dte_pipe``
     - any
     - SRAM macro, clock gate, two-flop synchronizer, delay line

The lane count is the top parameter ``LANES`` (4 to 8, 8 as built). The
result buffer depth is ``RESULT_DEPTH`` (24).

Gather pipeline
---------------

Edges count from the walker's element address register (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - element address registers, per lane: valid, read, held, word address,
       half, size; four early read words
     - walker
   * - 1
     - bank request register, per bank: row, read, write, write data
     - stage buffer
   * - 2
     - SRAM address capture
     - stage buffer
   * - 3
     - bank read register, 64 bits a bank, loaded only after a read
     - stage buffer
   * - 4
     - crossbar register, per lane 64 bits
     - crossbar
   * - 5
     - operand A register (crossbar) and operand B register (aligner)
     - crossbar, aligner
   * - 6 to 10
     - lane stages, result register at edge 10
     - lanes
   * - 11, 12
     - packer stages
     - packer
   * - 13
     - result buffer entry
     - result buffer

Nothing after the walker stalls. A stalled result stream stops issue only,
through the result credit.

A held lane reads no bank. Its word was read by an early read that went out
with an issue before, and the crossbar kept it in a hold slot. It reaches
operand A at edge 5 like every other lane. Early reads add no register, so the
edges above and the five cycles from edge 0 to operand A hold for every lane,
held or not.

Unit signals
------------

Internal resets are synchronous and active high. Every unit takes ``clk``,
``rst`` (its branch of the reset tree) and ``test_enable`` (``scan_mode``, for
its clock gates). Every clock gate is enabled while ``rst`` is high. Vectors per
lane are packed with lane 0 in the low bits. A ``wide`` bit is 1 for an
8-byte element and 0 for a 4-byte one.

Issue bus (walker, edge 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``iss_valid``
     - 1
     - an issue cycle: elements, or the end marker
   * - ``iss_lane_valid``
     - LANES
     - lanes 0 to k-1 carry an element (k from 0 to LANES)
   * - ``iss_read``
     - LANES
     - the lane is valid and reads its bank
   * - ``iss_held``
     - LANES
     - the lane is valid and takes its word from the hold slot of its bank
       bits 1:0
   * - ``iss_early_valid``
     - 4
     - slot s reads word ``iss_early_word[s]`` early; its bank bits 1:0 are s
   * - ``iss_early_word``
     - 13 x 4
     - word addresses of the early reads
   * - ``iss_word``
     - 13 x LANES
     - word address (byte address bits 15:3); bank is bits 4:0, row bits 12:5
   * - ``iss_half``
     - LANES
     - for a 4-byte element, byte address bit 2
   * - ``iss_wide``
     - LANES
     - element size
   * - ``iss_end``
     - 1
     - end marker; comes alone, with no lane valid
   * - ``iss_status``
     - 4
     - with ``iss_end``: the operation's ``ERROR`` code
   * - ``cfg_op``, ``cfg_etype``
     - 3, 2
     - the operation's operator and element type, held from start to end
   * - ``cfg_reduce``
     - 1
     - the operation is a reduce, held from start to end

Within one issue cycle, every read of one bank (reading lanes and early reads)
is of the same row, and all elements of a reduce have the operation's size. Two
4-byte elements may share a word. A held lane's slot holds the lane's word: it
was filled by the last early read of that slot, which went out with an earlier
issue, and no early read of that slot went out since. ``iss_read`` and
``iss_held`` are never both high.

Walker (``dte_walker``)
~~~~~~~~~~~~~~~~~~~~~~~

Inputs: ``start`` (pulse), ``op[2:0]``, ``etype[1:0]``, ``root[7:0]``,
``count[23:0]``, ``base[31:0]``; ``win_req`` (pulse), ``win_we``,
``win_disp`` (0 descriptor window, 1 displacement window), ``win_index[9:0]``,
``win_wdata[31:0]``; ``fill_drained``, ``fill_starved``; ``rx_report_valid``,
``rx_report_bytes[6:0]``, ``rx_report_last``; ``res_credit_return`` (pulse a
beat), ``res_packet_done`` (pulse), ``rx_packet_done`` (pulse).

Outputs: ``busy``, ``done`` (pulse), ``status[3:0]``, ``elements[31:0]``;
``win_ack`` (pulse), ``win_rdata[31:0]``; ``rx_start`` (pulse); the issue bus.

- ``start`` is given only while ``busy`` is low; window requests only while
  ``busy`` is low. The walker waits for ``fill_drained`` before its first issue.
- A reduce starts with ``rx_start``, and its issue of ``k`` elements of size
  ``s`` needs ``k*s`` unclaimed bytes of credit. The credit is cleared at
  ``rx_start`` and rises by ``rx_report_bytes`` for each report.
- Issue needs result credit. The counter starts at ``RESULT_DEPTH`` and rises
  on ``res_credit_return``. An issue takes one credit when its bytes complete
  a 64-byte beat of the packet. The end marker takes one when the packet's
  byte count is not a multiple of 64, or is 0.
- ``fill_starved`` high makes the walker leave one cycle without issue.
- After the end marker the walker waits for ``res_packet_done`` and, in a
  reduce, ``rx_packet_done``, then drops ``busy`` and pulses ``done``.

The expand stage gives ``LANES`` units a cycle for blocks of ``LANES`` or
more units of one size at any gap, with the exceptions that the walker notes
list (Walker, Expand stage and Rates). When the head of a block reads a bank
that the tail of the block before reads at another row, those head units are
read early, with the issue before, and are held in the pack.

No vector of leaves in the sweeps runs slower with early reads than on the
frozen expand stage, but a walk of short struct fields can end one cycle
later. When a pack takes the whole of the next block and the block after it
is not yet in the queue, the head register is loaded from the queue a cycle
later, in a cycle where the frozen stage, whose pack left part of that block,
still issues. When the walk gives its blocks no faster than the stage takes
them, nothing wins that cycle back. Six struct copies and reduces of the
design review end one cycle later (Walker, Rates). They are exceptions to the
aim that early reads slow no operation.

The walk gives one block a cycle in the cases that the walker notes list
(Walker, Rates). A vector with a derived child pushes the child once for each
of its own instances and hands it every block of the instance. A vector of
structs whose fields are leaves or single-block vectors of leaves therefore
gives one block a cycle after its first instance, whatever its block length
and stride. This does not hold for structs with other derived fields. A
vector of leaves with more than one block is still pushed once for each block
of its parent, and any other derived field costs a push and the child's load
at every instance. The walker notes list such cases with their figures. An
indexed level waits 3 cycles for its first displacement each time it is loaded
or returned to, because every displacement is registered before it is added to
the level's base.

Stage buffer (``dte_stage_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs: the issue bus (``iss_read``, ``iss_word``, ``iss_early_valid``,
``iss_early_word``); ``fill_wr_valid[7:0]``, ``fill_wr_word[8*13-1:0]``,
``fill_wr_data[8*64-1:0]``. Outputs: ``fill_wr_done[7:0]`` (the word is taken
into its bank request register this cycle), ``bank_rdata[32*64-1:0]`` (bank
read registers, edge 3).

Fill word ``w`` always targets a bank ``b`` with ``b mod 8 = w``. A bank that a
lane reads or an early read names in an issue cycle takes no fill write in
that cycle. A held lane uses no bank.

Crossbar (``dte_crossbar``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs: the issue bus (``iss_valid``, ``iss_lane_valid``, ``iss_held``,
``iss_word``, ``iss_half``, ``iss_wide``, ``iss_early_valid``,
``iss_early_word``), ``bank_rdata``. Outputs at edge 5:
``opa_valid[LANES]``, ``opa_wide[LANES]``, ``opa_data[64*LANES]`` with a 4-byte
element in bits 31:0 and bits 63:32 zero. Four hold slots of 64 bits load at
edge 4 the bank read registers that the early reads of their issue named. A
held lane takes its slot at edge 4 in place of a bank.

Receive aligner (``dte_rx_aligner``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs: the receive port, ``port_close``, ``rx_start``, the issue bus
(``iss_valid``, ``iss_lane_valid``, ``iss_wide``, ``iss_end``) and
``cfg_reduce``. Outputs: ``rx_report_valid``, ``rx_report_bytes``,
``rx_report_last``, ``opb_data[64*LANES]`` (edge 5, a 4-byte element in bits
31:0), ``rx_packet_done``.

- The buffer holds 12 beats. Each accepted beat is reported once, with its byte
  count (leading ones of ``rx_tkeep``) and ``rx_tlast``, but only after
  ``rx_start`` and only up to the packet's last beat. Beats of the next packet
  wait in the buffer until the next ``rx_start``.
- Claims follow the issue bus four cycles late: a reduce issue of ``k``
  elements takes the next ``k*s`` bytes of the packet to lanes 0 to k-1.
- The end marker of a reduce discards the rest of the packet through its last
  beat (waiting for it if needed) and then pulses ``rx_packet_done``.

Lanes (``dte_lane``)
~~~~~~~~~~~~~~~~~~~~

Inputs (edge 5): ``in_valid``, ``in_wide``, ``in_a[63:0]``, ``in_b[63:0]``,
and ``cfg_op``, ``cfg_etype``. Outputs (edge 10): ``out_valid``, ``out_wide``,
``out_data[63:0]``. A ``COPY`` passes ``in_a``. Every operator has the same
latency of five edges.

Packer (``dte_packer``)
~~~~~~~~~~~~~~~~~~~~~~~

Inputs (edge 10): ``lane_valid[LANES]``, ``lane_wide[LANES]``,
``lane_data[64*LANES]``, ``end_valid``, ``end_status[3:0]`` (the end marker,
delayed ten cycles). Outputs: ``pk_valid``, ``pk_data[511:0]``,
``pk_keep[63:0]``, ``pk_last``. A full beat is held until the next byte or the
end marker shows whether it is the last.

Result buffer (``dte_result_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inputs: ``pk_*``, ``port_close``, the result port's ``res_tready``. Outputs: the
result port, ``credit_return`` (pulse a beat accepted), ``packet_done``
(pulse when the ``res_tlast`` beat is accepted). It holds ``RESULT_DEPTH``
beats, its port register included.

Fill (``dte_fill``)
~~~~~~~~~~~~~~~~~~~

Inputs: the fill port, ``port_close``, ``start`` (pulse), ``fill_base[15:6]``,
``fill_base_write`` (pulse), ``fill_wr_done[7:0]``. Outputs:
``fill_wr_valid``, ``fill_wr_word``, ``fill_wr_data``, ``fill_idle``,
``fill_drained``, ``fill_starved``, ``fill_dropped`` (pulse).

Registers and bridge
~~~~~~~~~~~~~~~~~~~~

``dte_reg_bridge`` has the register port on the management side and, on the
core side, ``acc_req`` (pulse), ``acc_we``, ``acc_addr[11:0]``,
``acc_wdata[31:0]``, ``acc_done`` (pulse), ``acc_rdata[31:0]`` and
``irq_level``. Its address, write-data and read-data holding registers have no
reset and load only on an enable that is low during reset.

``dte_regs`` decodes the core-side accesses, holds the registers of the
interface document, starts the walker, forwards window accesses to the walker
while it is idle and rejects them while it is busy.

Clocks, resets and modes
------------------------

``core_clk`` clocks everything but the register port side of the bridge and
the interrupt synchronizer, which run on ``mgmt_clk``. The crossings are the
bridge's request and acknowledge (two-flop synchronizers), its held address and
write data (qualified by the synchronized request), its held read data
(qualified by the synchronized acknowledge) and the interrupt level.

``dte_reset_sync`` synchronizes its reset in two flops, gives ``port_close``
from a flop beside the pins and, one edge later, ``rst`` to the reset tree.
The tree adds one register at each unit, so the units reset two edges after
the ports close. ``scan_mode`` bypasses the synchronizer.

Every clock gate is a ``dte_clock_gate`` (enable, test enable, gated clock),
open while its domain is in reset and whenever ``scan_mode`` is high. There is
at least one gate for each lane stage, each result-buffer entry, each bank's
registers and each walker level.

In mode ``shift``, ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
100 MHz. Full scan has 16 balanced chains.

RTL freeze
----------

The RTL was frozen at commit ``ffc5b8d``. The
sign-off run of 2026-12-24 found nothing in it to change: the bench, coverage,
structure and crossing checks pass on it but for the one scan-chain crossing
that the layout adds. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and is recorded with it.

.. list-table::
   :header-rows: 1

   * - change after the freeze
     - reason
   * - receive aligner: the head entry's last flag and the head record read
       through a decode of their pointers, with no change for pointers 0 to 11
     - equivalence report, unknown RTL values taken as don't-care (run record
       Equivalence without unknown values, 2026-12-24)
   * - walker: displacements added from the prefetch queue only, each
       base-plus-offset sum kept ahead of its selects, the root loaded at
       start through the child-load adders; an indexed level waits 3 cycles
       instead of 2 when it is loaded or returned to
     - the block address from the displacement memories through its adder
       ended behind 35 gates or more, and routed setup depended on placement
       (sign-off run record of 2026-12-24, Setup after the tree)
   * - walker: a vector with a derived child hands the rest of its instance
       to the child, which runs it as groups of instances (four group fields
       on every level)
     - the pending goals ``bench_rate_op1`` and ``bench_rate_op3`` and design
       review case R2-3, with the requirement that a vector of structs with a
       block length above one, or a negative stride, also give one block a
       cycle after its first instance (design review R2-7)
   * - walker: the load sums add only their low half after the store lookup;
       a push saves the lookup index of the level's next field
     - with the groups, the walker's worst ends at placement ran through the
       store lookup into the load adders and into the field lookup of the
       stacked level (sign-off run record of 2026-12-24, Setup after the
       tree; Walker, Timing)
   * - walker: a struct field step that pushes nothing goes on without the
       next field, and the level takes that field as a newly loaded struct
       does
     - with the groups, a field entry and a child that share a store slot
       evicted each other at every instance of the grouped struct (design
       review R2-8)
   * - walker: the element count of an issue added in the next cycle; the
       issue stage's head flags in registers; the entry after the issue head
       and the displacement queue's head selected by one-hot pointers; block
       sums for the displacement and the field offset apart; every
       address-plus-offset sum adds its low half only; the blocks left of a
       handing level taken from its last index; the select of the child's
       store lookup and the block length tests set as the level loads; a push
       saves the next displacement entry; the merged-count product added from
       two halves in the write cycle. No cycle count changes.
     - the walker's long paths of layout J (sign-off run record of
       2026-12-24, Setup after the tree), which after the groups still ended
       from -50.7 to -9.1 ps at placement in the issue stage's element
       counter, the block address and the blocks-left subtract (Walker,
       Timing)
   * - walker expand stage, stage buffer, crossbar: head units of a pack that
       meet its tail are read one issue early into four crossbar hold slots,
       and the pack fills its lanes; the issue bus gains ``iss_read``,
       ``iss_held`` and the early reads
     - the pending goals ``bench_rate_op1`` and ``bench_rate_op3`` and design
       review case R2-3
   * - fill unit: the beats and words pending at the start pulse are
       counted, and the walker starts once they are written
       (``fill_drained``) instead of when the fill port is idle
     - a host that fills one beat a cycle, or one every other cycle, held an
       operation back until the stream paused, against the interface's
       outcome of a ``START`` while fill words are pending (top-level bench,
       fill under a start)
   * - register bridge: the core side's request synchronizer and ``ack``
       have no core reset, and ``ack`` falls only when the request is seen
       low
     - a core reset that began after the acknowledge had crossed replayed
       the access, so a write or ``START`` was performed twice and the read
       data could change while the management side sampled it (control unit
       bench, core reset after the acknowledge)

The outline is fixed with the RTL. It was derived in the floorplan notes
(Outline) from the first synthesis at a starting utilization of 62%.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 244.512
     - 367.200
     - 89,785
   * - die
     - 248.832
     - 371.520
     - 92,446
