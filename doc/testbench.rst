Taniwha-DTE testbenches
=======================

The block has two benches. The top-level bench (``taniwha_dte_tb``) drives the
ports of ``taniwha_dte`` from the case files in ``tests/cases`` and checks
every result beat, status and port rule of the interface document. The gather
bench (``dte_gather_tb``) checks the stage buffer and the crossbar alone and
measures the gather latency. Both are written from the interface and
specification documents, not from the RTL, and both end with ``BENCH PASS`` or
``BENCH FAIL``.

Top-level bench
---------------

Each run reads one case set, given by ``+set=NAME``, from
``tests/cases/NAME/`` relative to the project root. The set has four files:
``ops.hex`` holds the records, and ``fill.hex``, ``rx.hex`` and ``res.hex``
hold the fill, receive and expected result beats that the records consume in
order. The bench runs the records one by one:

.. list-table::
   :header-rows: 1

   * - record
     - what the bench does
   * - ``REG_WRITE`` (addr, data)
     - queues the write on the register port
   * - ``REG_READ`` (addr, expected, mask)
     - reads and compares under the mask
   * - ``FILL`` (nbeats)
     - sends the next beats of ``fill.hex`` as one packet and waits until all
       are taken
   * - ``OPERATION`` (n_rx, n_res, error, elements)
     - writes ``CONTROL.START``, sends the receive packet, expects the result
       packet, polls ``STATUS`` until ``BUSY`` is 0, then checks ``ERROR``,
       ``DONE``, ``ELEMENTS`` and ``reg_irq``
   * - ``LATE`` (cycles)
     - starts the next operation's receive packet that many core cycles after
       the ``START`` write completes
   * - ``SPAN``
     - requires the next operation to take exactly the cycles of the one
       before it from its first to its last result beat
   * - ``STREAM`` (packets, beats, interval, lead, bound)
     - sends fill packets during the next operation and bounds its first
       result beat (START during a fill stream, below)
   * - ``END``
     - ends the run

Records of an unknown kind are skipped by their length. Before the clocks
start, the bench walks the whole file and fails if a record runs past the end,
if a packet lacks entries, or if ``tlast`` is set anywhere but on a packet's
last beat. A missing ``ops.hex`` fails the run.

We drive every input at the falling edge of its clock and sample every output
1 ps later, so a transfer is known half a cycle before the rising edge that
makes it. This keeps the bench free of races with the clock gates and works
the same in a two-state and a four-state simulator. ``core_clk`` takes its
period from ``+period_ns`` (855 ps, split 428/427 ps), and ``mgmt_clk`` runs at
10 ns with a phase that never lands on a core edge.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - plusargs
     - covers
   * - ``+set=ops``
     - every operator, type and descriptor kind of the model's set, with the
       streams at full rate
   * - ``+set=ops +gaps +seed=3``
     - the same with random gaps on the receive and fill streams, random
       ``res_tready`` and random idle cycles between register accesses
   * - ``+set=errors +late_rx=100 +gaps +seed=4``
     - every error code, with the receive packet starting 100 cycles after
       the ``START`` write completes, then colliding reduces that end
       ``RX_SHORT`` while early reads wait for their pack, each followed by
       another colliding reduce, and colliding sums whose late receive
       packets cut issues after early reads
   * - ``+set=fill +fill_rebase +fill_traffic +seed=6``
     - fill keep rules, ``FILL_BASE`` changes and dropped words, with
       ``FILL_BASE`` written inside each fill packet of three beats or more,
       and fill packets into an unrelated region during every gather. With
       no stream gaps, fill words for the banks that blocks of 8 at a stride
       of 32 words hold starve. Its colliding blocks send early reads, but no
       fill word waits for one
   * - ``+set=fill +fill_traffic +gaps +seed=5``
     - the same fill records sent whole, with the fill traffic and random
       gaps on the streams. Both fill runs end with a ``START`` during a fill
       stream, whose beats have no gaps
   * - ``+set=workload``
     - the long fp64 ``SUM``, for the throughput figure
   * - ``+set=rates``
     - one elements-per-cycle figure for each operation, the floor of each
       vector of leaves, and a reduce that waits with a full block queue
   * - ``+set=resets +reset=core``
     - a core reset in each group of records, then core resets right after a
       dropped fill word
   * - ``+set=resets +reset=mgmt``
     - a management reset in each group
   * - ``+set=resets +reset=both`` from a random start state (seed 9)
     - both resets together in each group
   * - ``+set=resets +reset=sweep``
     - each reset asserted in every cycle of one register access
   * - ``+set=corners +late_rx=40 +busy_access``
     - floating-point sums that normalize by every shift in every lane, blocks
       packed into one issue that meet in a bank, a full block queue, and
       register and window accesses during every operation

Every run prints its options, a line for each operation and a closing summary
of resets and accesses. The twelve runs took 24 s together on the RTL with
early reads (``make test-top`` beside a sign-off run), most of it in the rates
set's 263 operations. With the two span operations of the rates set they
took 31.6 s together in sign-off's bench check on commit ``06d4deb``.
Sign-off's bench check takes at most twelve runs, so the early read cases
close the errors set, the span operations close the rates set, and the fill
set's base moves and its fill traffic without gaps share one run.

With ``+fill_rebase``, a fill packet of three beats or more that ends inside
the buffer is sent as beat 0, then a write of ``FILL_BASE`` to the address of
beat 2, then beats 2 onwards in the same packet. Beat 1 follows as a packet of
its own after ``FILL_BASE`` is set to its address, and ``FILL_BASE`` is then
written back. Every beat lands where the set put it only if a base write inside
a packet moves the next beat, and the operations of the set read those
regions. The bench waits for the acknowledge of each base write before it
offers the next beat.

The fill traffic of ``+fill_traffic`` goes to the 1 KiB block of the staging
buffer that the fill records of the set touch least. Words of that block that
the set never fills get random data, and words it does fill are written with
the value they already hold, or skipped while that value is unknown. So the
gather can see old or new words without a change in its results.

Checks
~~~~~~

Every check prints ``BENCH FAIL`` with the time and the record's word index.
The run stops after ten failures.

- Result beats equal the expected entries in data, keep and last, in order,
  and no beat comes without an expected entry.
- ``res_tkeep`` is contiguous from byte 0, bytes outside it are zero and every
  beat without ``res_tlast`` is full. Each operation has exactly one
  ``res_tlast``.
- When ``BUSY`` falls, the receive packet has been taken through its last beat
  and every result beat has been accepted.
- On all three streams, a beat offered without ``tready`` stays offered and
  unchanged until it is taken (module ``dte_tb_axis_check``). The check is
  off while the core reset is applied.
- ``reg_ack`` is high for one cycle only and only while a request is
  pending. Every access ends within 400 management cycles.
- ``reg_irq`` equals ``IRQ_ENABLE.DONE`` four cycles after an operation is
  seen done. Between operations the bench also knows ``DONE`` and
  ``IRQ_ENABLE.DONE``, and checks ``reg_irq`` against them in every management
  cycle. It allows six cycles after a write that can change either, eight
  after a core reset and eight after the management port reopens, and does not
  check while an operation runs. The ``resets`` and ``corners`` sets enable the
  interrupt, so ``reg_irq`` is high across the resets that land between
  operations.
- ``reg_rdata`` is 0 from the seventh management edge of a management reset
  until a read completes.
- No X on the handshake outputs after the power-on reset, nor on data while
  its valid or acknowledge is high. This check only acts in a four-state
  simulator. ``make four-state`` runs the core reset run there, and
  ``make four-state-fails`` runs it on a copy of the RTL whose fill ready
  register has no reset, which must fail with the X message. A missing reset
  on the receive ready or ``reg_ack`` register would go unseen, because both
  take a known value while the reset itself is still X (the receive ready
  from the closed port, the acknowledge from its default of 0).
- Port closing follows the two-flop synchronizer and the close flop of the
  specification. ``rx_tready``, ``fill_tready`` and ``res_tvalid`` are low
  from the third rising edge at which ``core_rst_n`` is low, through the
  second edge after its release. ``reg_ack`` and ``reg_irq`` follow the same
  rule on ``mgmt_clk``.
- A beat offered in the first cycle after a core reset must be taken by the
  fifth rising edge after the release.
- A watchdog fails a record that takes more than 200,000 core cycles.
- An operation after a ``RATE`` record must reach the record's floor of
  elements a cycle, first to last result beat.
- An operation after a ``SPAN`` record must take exactly as many cycles from
  its first to its last result beat as the operation before it (Block queue
  after a hold, below).
- An operation after a ``STREAM`` record must raise ``res_tvalid`` within the
  record's bound, counted in core cycles from the management edge that starts
  the ``START`` access (START during a fill stream, below).

Block queue after a hold
~~~~~~~~~~~~~~~~~~~~~~~~

The rates set ends with one int64 ``SUM`` of 64 one-element blocks at a
stride of 2 words, run twice. The first receive packet is offered before
``START``. The second starts 100 cycles after the ``START`` write completes,
so the walker holds its first issue for receive credit while the walk fills
the block queue. The rule checked is that this hold leaves the cycles from the
first to the last result beat unchanged. It follows from these documented
rules:

- The walk step gives a block only while the queue, the three check stages
  and the block register hold fewer than eight blocks, so a hold of the expand
  stage leaves eight blocks queued (Walker, Block checks). Eight int64
  elements are exactly one result beat.
- A vector of leaves gives one block a cycle, and a block takes 5 cycles from
  the walk step to its first issue (Walker, Rates). Two one-element blocks
  share an issue (Walker, Expand stage), so the eight queued blocks go out in
  four issues, before the walk's next block reaches the head.
- A full beat is held until the next byte or the end marker shows whether it
  is the last (Taniwha-DTE specification, Packer).

In both operations the elements from the ninth on therefore come one a cycle,
as the walk gives them, and each beat leaves when the walk's next element or
the end marker shows. What happens to the first eight elements cannot move any
beat relative to the others, so the span is the same. The RTL gives 56 cycles
for both. If the hold queued nine blocks, the ninth element would go out with
the queued ones, and the first beat would leave a cycle ahead of the walk's
pace. ``make top-queue-fails`` builds the bench on a copy of the issue stage
whose count in flight leaves out ``c1_valid``, runs the rates set and passes
only if the span check fails alone (57 cycles against 56).

The check needs both operations at full rate, so it stands only in the plain
rates run. Stream gaps, a late receive packet for every operation or result
backpressure at ``START`` would move the beats for other reasons.

START during a fill stream
~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation starts once the fill words pending at its ``START`` are
written, so a host that keeps filling must not hold it back (Taniwha-DTE
interface, Outcomes of accesses that meet). For the operation after a
``STREAM`` record, the bench sends the record's beats from ``fill.hex`` as
one run of packets, without the random gaps of ``+gaps`` and without the
traffic of ``+fill_traffic``. After a beat is taken, the next is offered
``interval`` - 1 cycles later, so at an interval of 1 ``fill_tvalid`` stays
high throughout. The ``START`` write is queued ``lead`` core cycles after the
first beat is offered. The bench counts the core cycles from the management
edge that starts the ``START`` access to the first edge with ``res_tvalid``
high, so backpressure on the result stream does not count. It waits for the
last beat before it goes on to the next record.

The ``fill_start`` set, which also closes the fill set, runs a ``COPY`` of 16
int64 words at 0x100 with no stream, then 50 cycles into 2,000 beats at
0xA000 at one beat a cycle and at one every other cycle. The bound of 40
cycles is the latency with no stream plus 8 cycles. The words pending at the
``START`` (at most the port and skid beats and eight pending words) take up
to 3 cycles to write while no gather runs, the phase of the two clocks can
add 1, and 4 are kept for changes of the start-up latency that do not
concern fill. A ``COPY`` of the stream's region after each stream checks that
the fill port wrote the last packet in place.

.. list-table::
   :header-rows: 1

   * - build
     - no stream
     - one beat a cycle
     - one beat every other cycle
   * - RTL, eight lanes
     - 31
     - 31
     - 31
   * - RTL, four lanes (``make top-fill-start-lanes4``)
     - 32
     - 32
     - 32
   * - fill unit that waits for the port to go idle
     - 31
     - 1,960
     - 3,959

The figures are the same for every management clock phase that the seeds
give, with and without ``+gaps``. ``make top-fill-start-lanes4`` builds a copy
of the bench that sets the top's ``LANES`` to 4 and runs the ``fill_start``
set. The bench itself sets no parameter, so that it also takes the flat gate
netlists. ``make top-fill-start-fails`` runs the set on a copy
of the fill unit whose drained flag waits for the port to go idle, and passes
only if both streams fail the bound and nothing else fails.

Only the last of the eight packets can be read back, because every packet
writes the same 16,000 bytes. The earlier packets are checked by the stream
check and the count of beats taken.

Accesses while busy
~~~~~~~~~~~~~~~~~~~

With ``+busy_access``, the bench holds ``res_tready`` low from before each
``START`` until the accesses below are done, so every one of them lands while
``BUSY`` is set. Before the ``START`` it reads one word of the root's
descriptor entry and one displacement word. During the operation it clears
``STATUS.REJECTED`` and then makes these accesses, each followed by a read of
``STATUS`` (``BUSY`` and ``REJECTED`` set, ``DONE`` clear) and a clear of
``REJECTED``:

- a read of the descriptor word and of the displacement word, which must
  return 0;
- a write of the inverse of each word;
- a ``START``.

Each of these must be acknowledged within 16 management cycles. The bench then
writes ``ROOT``, ``COUNT``, ``BASE`` and ``MODE`` with the values that the set
writes before the next operation and reads them back. Those later writes are
skipped, so the next operation runs on the values written while ``BUSY``. The
running operation must still give its own results. Afterwards ``REJECTED``
must be clear and both window words must hold the values read before the
``START``. The parameter writes are left out after the last operation, and
where a record reads one of the four registers or writes ``CONTROL`` before
the next operation.

Resets
~~~~~~

A group is the records after one ``OPERATION`` up to and including the next.
In the reset runs, each group gets one reset at a point not used yet (mid fill
first, because few groups fill), then the points rotate: mid receive packet,
mid result packet, mid fill packet and mid register access (third cycle of the
access). A reset is held for exactly eight cycles of its own clock. For the
packet points the bench holds ``res_tready`` low and the receive packet back
until the ``START`` write completes, then asserts the reset when half of the
packet has been taken. Resets never hit the ``START`` write itself, because a
repeated ``START`` after a core reset would run on reset registers.

At a core reset the receive, fill and result models drop their packets, as
the integration rule asks. In the first cycle after the release the bench
offers one fill beat at ``FILL_BASE`` 0, which rewrites known words with
their own value, and, for a reduce, the first beat of the group's receive
packet. It also leaves a read of ``ID`` pending across every reset. The group
is then run again from its first record, after the registers of
``IRQ_ENABLE`` to ``FILL_BASE`` are rewritten with the set's values at the
group's start. The replay skips reads of ``STATUS`` and ``ELEMENTS`` before
the operation, and from then on reads of ``STATUS`` ignore ``REJECTED`` and
``FILL_DROPPED``, which the reset clears.

At the end of the core reset run, the bench sends a fill beat whose only kept
word has four keep bits, so it is dropped and writes nothing. It asserts the
core reset one to eight cycles after the beat is taken, once for each delay,
and ``STATUS`` must then read exactly 0.

A management reset alone does not touch the operation, so the bench does not
replay. It drops the access in progress and repeats it in the first cycle
after the release, and checks that the operation ends as if nothing happened.
An acknowledge seen in the first two edges of a management reset is accepted,
because the port cannot close before its synchronizer.

The sweep first measures one ``ROOT`` read (six management cycles on the RTL),
then asserts each reset kind in every cycle from 0 to one past the
acknowledge, once during a read and once during a write of ``ROOT``. The
outcome must be one of those the interface allows:

.. list-table::
   :header-rows: 1

   * - reset
     - swept read
     - swept write
   * - core
     - acknowledged with the old value or 0, ``ROOT`` is 0 afterwards
     - acknowledged, ``ROOT`` is the new value or 0
   * - management
     - ``ROOT`` keeps the old value
     - ``ROOT`` is the old or the new value
   * - both
     - ``ROOT`` is 0
     - ``ROOT`` is the new value or 0

Figures
~~~~~~~

``FIGURE throughput_gbps`` is taken from the operation with the most result
beats in the workload set, with ``res_tready`` high and the receive stream
without gaps. It is (beats - 1) x 64 bytes divided by the time from the first
to the last accepted result beat. One beat a cycle gives 74.85 GB/s and the
goal is 74.8.

In the rates set, ``FIGURE rate_opN_elements_per_cycle`` gives the elements of
operation N divided by the core cycles from its first to its last result beat,
both counted. Eight lanes at full rate give 8. Operations 7 to 262 are the
sweep of the rates set (Taniwha-DTE verification, Test cases).

Every run ends with ``FIGURE cycles``, the core cycles of the run.

Gather bench
------------

``dte_gather_tb`` joins ``dte_stage_buffer`` and ``dte_crossbar`` with eight
lanes and drives the issue bus as the walker's edge-0 register would. It
first writes a word that encodes its own address into all 8192 words through
the eight fill write lanes, then checks three things:

- For every bank and every lane, one element alone, with random size and half.
  The bench prints the latency of each lane for each bank.
- 2000 issue cycles back to back with random lane counts, banks, sizes and
  halves that keep to the bus rules, some lanes sharing a word and some end
  markers. The fill lanes keep rewriting the same values meanwhile, so
  fill writes and reads meet in the banks without changing the data.
- Every issue gives ``opa_valid`` for exactly its lanes, with ``opa_wide`` and
  ``opa_data`` as expected (a 4-byte element in bits 31:0, bits 63:32 zero).
- In the 2000 issue cycles, random early reads go out into the four hold
  slots (in banks and rows that keep to the bus rules), and random lanes of
  later issues are held on the word of their slot. A held lane's operand A
  must be the word of the last early read into its slot. The run prints the
  early reads and held lanes (2,074 and 1,876 on the RTL).

It prints ``FIGURE gather_latency_cycles`` (the largest latency seen) and fails
above 5 cycles, on any data mismatch, or if no fill word is written while the
lanes read. On the RTL every bank and lane shows 5.
