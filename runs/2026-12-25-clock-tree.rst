Clock tree behind the clock gates
=================================

Layout N's routed ``core_clk`` tree reached 366.7 ps at SS, against an aim of
360 ps, and the same flow on the placement of a changed RTL (the second
placement below, 180,140 final cells) reached 396.0 ps, over the 380 ps limit.
We traced both routed trees pin by pin before changing anything, then changed
how the clock gates meet the tree. All runs below start from the placed
databases of those two layouts and redo the flow from the clock tree on, at
four threads.

Cause
-----

Nearly every register sits behind a clock gate: 42,330 of layout N's 44,887
sinks behind 208 gates, 43,076 of 45,992 behind 214 on the second placement.
Each gate is one ICGx1 cell, and its registers are placed by their data, not
by their gate. The registers of half the gates span more than 130 um (width
plus height), a tenth more than 300 um, and on the second placement a fill
slot gate's 74 registers span 86 by 216 um. Behind such a gate the tree builder needs two or three
buffer levels and wires of 150 to 360 um, which take 110 to 155 ps from the
gate's output to its last register.

The tree builder balances every branch to the latest one. It brings the clock
to the worst gates as early as its levels allow (about 175 ps at SS), and
pads the rest of the tree with buffers of fanout one until they match. The
insertion delay of the whole tree is therefore the earliest arrival at a gate,
plus the gate, plus the widest gated branch, and each of those moves with
placement. Routed, extracted, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - layout N
     - second placement
   * - cells from the pin to a sink
     - 8 to 12 (9 for 32,940 sinks)
     - 10 to 12 (11 for 29,682 sinks)
   * - arrival at the clock gates
     - 174.7 to 290.5 ps
     - 185.5 to 302.1 ps
   * - delay of a gate
     - 18.1 to 46.1 ps
     - 21.5 to 46.7 ps
   * - from a gate's output to its last register
     - 36.7 to 144.8 ps
     - 38.5 to 154.4 ps
   * - registers not behind a gate, SRAMs included
     - 322.5 to 351.6 ps
     - 349.4 to 376.9 ps
   * - sinks behind a buffer of fanout one and under 8 um of wire
     - 5,611
     - 17,075
   * - latest pin
     - ``u_stage_buffer.gen_bank[27].req_row[5]``, 366.7 ps
     - ``u_stage_buffer.gen_bank[9].read_data[33]``, 396.0 ps

The latest pins of both layouts lie behind a stage buffer bank gate. On
layout N the path runs through six buffers to the request gate of bank 27
(245.0 ps at its input), the gate (34.9 ps), a BUFx12f that drives 183 um of
M6 and M7 to five leaves (27.1 ps and 30.1 ps of wire) and a leaf (27.2 ps,
96.8 ps of slew at its input). On the second placement the read gate of bank 9
gets its clock at 255.1 ps through seven buffers, one of them a BUFx16f of
fanout one beside the next, takes 46.7 ps into a BUFx16f, and the branch
behind it takes another 94 ps. The 30 ps between the two layouts are spread
over the tree: about 10 ps later at the gates, 12 ps in the gate and 8 ps
behind it. Every other branch was padded to match, so the registers outside
the gates and the SRAMs came 22 to 32 ps later as well (SRAMs 355.4 to 373.5 ps,
against 323.2 to 351.1 ps).

The SRAM clock pins hang on leaves of the ungated tree, one or two SRAMs to a
BUFx8 or BUFx12f leaf with 3 to 15 um of wire, at the same level as the flop
leaves around them (8 or 9 cells from the pin on layout N, 10 or 11 on the
second placement). They follow the padding of the rest of the tree.

The trunk's wires are no cause. The router puts the upper levels on M6 and M7
(the pin's 90 um to the root, and nets of 140 to 230 um below it, all but a
few um on M6 and M7), and the fourth level of buffers switches at 146 to 176
ps on both layouts. The builder sizes those levels freely, though. The root is
a BUFx16f of fanout one about 80 to 100 um from the pin, and on layout N the
one buffer below it, which carries the whole tree, is a BUFx8 (37.7 ps, 74 ps
of slew at the next input). The longest clock nets of the tree are the first
nets behind the result buffer's gates, 240 to 360 um each.

The tree builder's own option for copying clock gates changed nothing on
layout N's placement: the tree came out the same, buffer for buffer.

Fix
---

Before the tree, each clock gate whose registers span more than 60 um gets a
copy of itself for each group of them (flow settings ``CLOCK_GATE_SPAN`` and
``CLOCK_GATE_LEAST``). The groups come from halving the registers across the
longer side of their box until a group spans 60 um or less, or has fewer than
16 registers. A copy shares the gate's clock, enable and test enable, drives
its own group, and starts at the centre of it. The tree builder then treats
the copies as it treats any gate. The floorplan notes (Clock tree) describe
the step.

Smaller groups did worse. Groups down to 4 registers (1,582 copies on the
second placement) gave 382.2 ps at the tree stage, because the builder put a
BUFx8 of 45 ps on the tree's second level, the case of the BUFx4 of layout N0.
A span of 40 um (2,768 copies) gave 373.2 ps, with paths of up to 12 cells
against 10. Offering the tree builder only BUFx12f and BUFx16f above the
leaves kept the second level large but raised skew (34.2 ps on layout N's placement) and the slew at the
registers (79.8 ps by its own estimate), so it was not kept. These trials ran
the tree stage's own steps in a session of their own, without the repairs
after the tree; its figures for the kept settings equal those of the flow.

Results
-------

Own clock check, latest pin and skew at SS, SRAM pins included. The tree
stage is estimated as the flow does (clock wires as M5), the routed layout is
extracted.

.. list-table::
   :header-rows: 1

   * - layout
     - before, tree stage
     - after, tree stage
     - before, routed
     - after, routed
   * - layout N's placement
     - 361.2 ps, 27.7 ps
     - 348.3 ps, 26.4 ps
     - 366.7 ps, 44.4 ps
     - 343.0 ps, 33.4 ps
   * - second placement
     - 380.9 ps, 23.3 ps
     - 348.1 ps, 28.8 ps
     - 396.0 ps, 46.6 ps
     - 348.4 ps, 45.1 ps

On routed layout N's placement the tree reads 309.7 to 343.0 ps at SS (SRAMs
309.7 to 337.8 ps) and 200.7 to 233.8 ps at FF (skew 33.1 ps). On the routed
second placement it reads 303.3 to 348.4 ps at SS (skew 45.1 ps, SRAMs 314.1
to 340.3 ps) and 203.2 to 238.3 ps at FF (skew 35.1 ps), against 349.4 to 396.0 ps at SS (SRAMs 355.4 to 373.5 ps) and 233.1
to 264.3 ps at FF before. At the tree stage layout N's placement reads 211.5
to 238.5 ps at FF (skew 27.0 ps), the second placement 211.1 to 242.7 ps
(skew 31.7 ps). The gates were copied 1,294 times (147 of 208 gates) on layout
N's placement and 1,444 times (153 of 214) on the second.

The copies cost setup after the tree. Each copy hangs on its gate's enable, so
an enable now drives up to 33 gate inputs across the die. The enables of the
fill gates were the worst ends after the tree before as well, and are so
again. The repair after the tree started from 625 failing ends at -150.7 ps
on the second placement (215 at -55.1 ps before, both at the fill skid gate)
and from 732 at -223.8 ps on layout N's (165 at -145.6 ps before, at the fill
port gate). The figures of the flow's own reports on the second placement:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup after the tree's repair (WNS, TNS)
     - -21.4 ps, -0.03 ns
     - -92.9 ps, -1.81 ns
   * - setup at global route
     - +9.1 ps
     - +1.7 ps
   * - routed, before and after the routed repair (setup, hold)
     - +8.9 and +10.6 ps, +7.3 ps
     - -5.3 and +12.7 ps, +6.9 ps
   * - final report, worst setup slack, TNS
     - +10.5 ps, 0
     - +12.4 ps, 0
   * - router markers
     - 0
     - 0
   * - hold cells in the final netlist
     - 11,963
     - 12,587
   * - final cells, SLVT share
     - 180,140, 10.5%
     - 183,322, 11.5%
   * - utilization after the tree and repairs
     - 63.5%
     - 64.2%
   * - ``scan_mode`` leaves split off after the tree
     - 57
     - 588

On layout N's placement the tree's repair ended at -119.4 ps (TNS -5.72 ns),
against -42.6 ps (TNS -0.35 ns) before. Routed, it did not close:

.. list-table::
   :header-rows: 1

   * - figure
     - layout N
     - after, same placement
   * - setup at global route (WNS, TNS)
     - -16.5 ps, -0.21 ns
     - -51.0 ps, -2.96 ns
   * - routed, after the routed repair (setup, hold)
     - +10.9 ps, +8.8 ps
     - -8.3 ps, +7.5 ps
   * - final report, worst setup slack, TNS
     - +10.8 ps, 0
     - -10.2 ps, -0.10 ns
   * - router markers
     - 0
     - 0
   * - hold cells in the final netlist
     - 13,932
     - 10,311
   * - ``scan_mode`` leaves split off after the tree
     - 71
     - 554

The worst end of the final report is the enable of a copy of the fill port
gate, ``u_fill.u_port_gate.u_icg_copy18/ENA``. Its path starts at the fill
input budget, fans out to the gate's copies across the die, and meets a clock
that reaches the copy at 239.9 ps, about 100 ps before the registers behind
it. Layout N's placement therefore fails the 0 ps setup target with this
flow, and the setting stands only for the clock figures until the copies'
enables are dealt with.

On layout N's placement before the tree, with ideal clocks, the enable of the
fill port gate has the least setup slack of all 208 gates (207.9 ps), and the
fill skid gate and gates of the receive aligner and walker follow within 20
ps. Leaving gates with the least enable slack as single cells, or copying
their enable driver with them, is the next step. It has not been run.

Fewer hold cells were needed on layout N's placement (10,311 against
13,932), but more on the second (12,587 against 11,963). We have not traced
either change to its class.

Failed or not checked
---------------------

- Equivalence is not proved with the copies. ``make equiv``, given the tree
  stage's database of layout N's placement in place of the placed one, ended
  without an answer (exit 2) at its 1,800 s budget, having found no relation
  between the registers, with 1,502 gate cells against the RTL's 208. The same
  run on layout N's own tree-stage database, without copies, proved the
  netlist equal to the RTL in about 2 minutes. CI requires ``make
  equiv-final`` to pass, so this flow cannot land until the check accepts the
  copies or the copies are made another way.
- Sign-off was not run on either layout. Its electrical check has judged the
  ``scan_mode`` leaves before, and the copies add about 1,300 test enables to
  them (554 and 588 leaves split off after the tree, against 71 and 57).
- The scan shift simulation, the four-state check and the gate-level benches
  were not run on the new netlists. ``make check-final`` passed on both
  routed layouts (16 chains, enable through its tree, utilization 62.1% on
  layout N's placement and 64.2% on the second, against 62.1% and 63.5%).
- The trials of other settings ran at the tree stage only, and only the kept
  setting was routed.
- The tree builder's choice of cell on its upper levels still swings the
  insertion delay by about 30 ps from small changes of its input (groups of 4
  against 8 registers). Nothing in this flow bounds it.
- Layout N's placement ends 10.2 ps short of setup, as above, so this flow
  does not yet give a layout that meets every target on both placements.

Copies within the enables' reach, and equivalence
-------------------------------------------------

This round dealt with the two faults above on layout N's placement: the fill
port gate's enable that missed setup, and the equivalence check that found no
proof. All runs start from layout N's placed database at four threads, like
those above.

Cause of the setup miss
~~~~~~~~~~~~~~~~~~~~~~~

The fill port gate takes its enable from ``fill_tvalid``, whose pin lies at
the south end of the fill pins on the east edge, while its 24 groups of
registers follow the data pins up the whole edge. Before the tree the gate
stood beside its enable logic. With copies the enable has to reach every
copy before that copy's clock, and the tree clocks each copy about 80 to
100 ps ahead of its registers. We timed each gate's ENA pin on the routed
copies layout of the first round, from its own parasitics (this session
reads the worst end 7.8 ps worse than the final report, -18.0 against
-10.2 ps). The slack falls with the copy's distance from the gate's placed
position:

.. list-table::
   :header-rows: 1

   * - gate, slack before the tree
     - near the gate's place
     - furthest copies
   * - fill port gate, 207.9 ps
     - +77.9 ps at 55 um, +14.6 ps at 211 um
     - -13.7 ps at 246 um, -18.0 ps at 317 um, -16.3 ps at 386 um
   * - fill skid gate, 218.4 ps
     - +115.6 ps at 30 um
     - +4.9 to +8.0 ps at 227 to 264 um
   * - result buffer entry 17, 245.5 ps
     - +136.6 ps at 12 um
     - +5.4 ps at 206 um, +2.4 ps at 231 um

So an enable's slack at its gate's own place comes out 110 to 130 ps below
its slack before the tree, and falls 0.4 to 0.6 ps for each um further out.
Only the fill port gate's far copies missed.

Trials that did not help
~~~~~~~~~~~~~~~~~~~~~~~~

- Copies pulled back towards the gate, to the distance that the enable's
  slack allows (35 copies of 14 gates at 130 ps and 0.5 ps per um). The tree
  builder moves clock gates towards their registers, and the pulled copies
  came out at their groups' centres again. Held in place until the tree was
  built, they were clocked earlier by the longer branch behind them (about
  150 ps at the tree stage for the fill port copies), and their enables
  missed by 78 to 84 ps after the tree's repair.
- The enables of the gates with copies beyond the reach (13 nets of 10 gates)
  routed on M5 to M7, through the layout tool's own command for the layers of
  a net. A tree-stage database timed 27 to 29 ps better on the fill port
  copies with them, but the
  routed layout missed by 35.2 ps after the routed repair (TNS -2.47 ns), and
  the setup repair at global route (-85.7 ps) was taken back because it cost
  hold slack.
- Gates with copies beyond the reach left single, at 130 ps and 0.5 ps per
  um. That left 11 gates single (both fill gates and nine result buffer
  entries), and the latest pin at the tree stage came to 381.6 ps, over the
  limit.

Fix
~~~

Before the copies are made, the timer gives each gate's enable its slack with
ideal clocks. A gate whose farthest group lies beyond ``(slack - 110 ps) /
0.4 ps per um`` from its placed position stays single (flow settings
``CLOCK_GATE_ENABLE_RESERVE`` and ``CLOCK_GATE_ENABLE_RATE``). These are the
most lenient of the figures above, so that only an enable that would miss by
both of them stays with a single gate. On layout N's placement that is the
fill port gate alone (reach 245 um, farthest group about 386 um), and 146
gates get
1,271 copies. The fill skid gate (reach 271 um) and the result buffer entries
(about 340 um) keep theirs.

Results
~~~~~~~

Layout N's own run, the first round's copies and this round, on the same
placement. Clock figures are our clock check at the tree stage (estimated)
and on the routed layout (extracted); setup and hold are the flow's own
reports.

.. list-table::
   :header-rows: 1

   * - figure
     - layout N
     - copies, first round
     - copies, fill port gate single
   * - gates copied, copies
     - none
     - 147, 1,294
     - 146, 1,271
   * - tree stage, SS, latest pin and skew
     - 361.2 ps, 27.7 ps
     - 348.3 ps, 26.4 ps
     - 338.5 ps, 33.2 ps
   * - tree stage, FF, latest pin and skew
     - not recorded
     - 238.5 ps, 27.0 ps
     - 230.5 ps, 31.8 ps
   * - setup after the tree's repair (WNS, TNS)
     - -42.6 ps, -0.35 ns
     - -119.4 ps, -5.72 ns
     - -76.5 ps, -12.57 ns
   * - setup at global route (WNS, TNS)
     - -16.5 ps, -0.21 ns
     - -51.0 ps, -2.96 ns
     - +2.6 ps, 0
   * - routed repair, setup and hold after it
     - +10.9 ps, +8.8 ps
     - -8.3 ps, +7.5 ps
     - +11.8 ps, +7.5 ps (from +5.9 ps, -1.5 ps)
   * - final report, worst setup slack, TNS
     - +10.8 ps, 0
     - -10.2 ps, -0.10 ns
     - +11.6 ps, 0
   * - routed, SS, latest pin and skew
     - 366.7 ps, 44.4 ps
     - 343.0 ps, 33.4 ps
     - 327.7 ps, 44.1 ps
   * - routed, FF, latest pin and skew
     - 245.3 ps, 33.2 ps
     - 233.8 ps, 33.1 ps
     - 218.7 ps, 30.9 ps
   * - hold cells in the final netlist
     - 13,932
     - 10,311
     - 11,072
   * - final cells, SLVT share
     - 170,908, 10.9%
     - not recorded
     - 169,658, 9.0%
   * - utilization after the tree and repairs
     - 62.1%
     - 62.1%
     - 62.2%
   * - router markers
     - 0
     - 0
     - 0
   * - left by the last incremental global route
     - 1,252
     - 50
     - 12
   * - ``scan_mode`` leaves split off after the tree
     - 71
     - 554
     - 543

The routed tree of this round reads 283.7 to 327.7 ps at SS (SRAMs 302.9 to
321.9 ps) and 187.7 to 218.7 ps at FF, and ``mgmt_clk`` 78.8 to 84.7 ps at
SS. We have not separated how much of the 15 ps gained on the first round's
latest pin comes from the single fill port gate and how much from the tree
builder's own swing between near inputs (first list of Failed or not
checked). The hold cells are 8,915 HB3xp67, 1,250
HB4xp67, 530 HB1xp67, 211 BUFx2 and 166 BUFx4.

Timed from the final database and its parasitics at both corners:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - functional
     - +11.6 ps
     - +26.2 ps
     - +187.5 ps
     - +7.6 ps
   * - shift
     - +4,852.6 ps
     - +26.2 ps
     - +4,909.3 ps
     - +7.6 ps

The copies' test enables hang on ``scan_mode`` leaves as their gates' do.
After the split the final layout has 600 ``scan_mode`` leaves on 82 input
nets, with at most 21 leaves on one net (``scan_en`` has 1,522 on 110, at
most 30 on one). With the case analysis taken out of the functional
constraints, the worst slew at a clock gate's SE pin is 45.6 ps at SS, and
the timer finds no slew, capacitance or fanout over its limit. Sign-off's
electrical check passed on the final layout (13 of 13).

Cause of the missing proof
~~~~~~~~~~~~~~~~~~~~~~~~~~

Against the RTL the checker pairs registers by name or behaviour, led by the
synthesis stages. Registers behind a copy take their clock from a gate that
has no partner in the RTL. The runs against the RTL all ended without an
answer, with up to 38,393 registers left without a partner and more than
62,000 compare points undecided in the stages' step to the netlist (the
walker's ``w_*`` registers, behind the copies of its working gate, among
them). We tried the checker's own settings for this case before changing
the check:

.. list-table::
   :header-rows: 1

   * - run against the RTL
     - netlist
     - result
   * - as committed
     - first round, tree stage
     - no answer (exit 2) after 1,663 s
   * - copies of a clock gate taken to power up alike
     - first round, tree stage
     - no answer after 1,694 s; the setting holds for paired registers alone
       and did not enter the run's assumptions
   * - a clock gate taken as the enable of its registers
     - this round, final
     - no answer after 1,486 s, 62,662 compare points undecided
   * - registers paired one to one, copies allowed
     - this round, final
     - no answer after 156 s, 91,600 registers without a partner
   * - mode settled
     - this round, final
     - no answer after 420 s, stopped there

Against the synthesized netlist, registers pair by name: paired one to one,
only the two scan lockup latches and the 1,271 copies were left without a
partner, and with registers free, as in the committed job, the final netlist
was proved equal in 275 s and 1.3 GB, with the same assumptions as before.

Fix of the check
~~~~~~~~~~~~~~~~

``make equiv``, ``make equiv-final`` and ``make equiv-fails`` now compare each
layout netlist with the synthesized netlist, without its scan outputs, and
the first two need ``make equiv-synth``, which proves the synthesized netlist
against the RTL, to pass first. The proof of the final netlist against the
RTL is the chain of the two. The scan outputs are tied low in the
synthesized netlist, and a script leaves them out, which fails on a port that
anything but a tie cell drives (tools/ gives the checker's side).

``make equiv-final`` then passed on this round's final netlist: the
synthesized netlist against the RTL in 88 s (2.9 GB), and the final netlist
with its 1,479 gate cells against the synthesized netlist in 229 s (1.4 GB), both
in mode replace with free registers and the assumptions of the committed job.
``make equiv`` proved layout N's placed netlist against the synthesized
netlist in 32 s, and ``make equiv-fails`` still ended as not equivalent
(exit 1) on the planted fault, after 40 s.

Failed or not checked
~~~~~~~~~~~~~~~~~~~~~

- 11,072 hold cells, against the aim of fewer than 10,000. We have not traced
  the change from the first round's 10,311 to its class.
- Setup after the tree's repair is worse than in the first round (-76.5 ps,
  TNS -12.57 ns, 558 ends, most of them between registers of the result
  buffer, the lanes and the walker), and the layout closes only through the
  repair at global route. The tree stage's repair took fewer steps on all our
  trials of this round.
- The reserve and rate of the reach come from one routed layout. On the
  placement of the changed RTL every enable reaches its copies, so the flow
  made the same 1,444 copies of 153 gates as in the first round, and the
  rerun to the final layout repeated the first round's figures exactly
  (final report +12.4 ps, latest pin 348.4 ps and skew 45.1 ps at SS,
  12,587 hold cells). Its netlist was not checked for equivalence, because
  its RTL is not that of this branch.
- Part of the gain in the latest pin is the tree builder's swing between near
  inputs, which this round does not bound either.
- Of sign-off, only the electrical check ran on the final layout
  (``--only electrical``, 2,577 s). It passed, 13 of 13, with the note that
  neither Liberty nor the constraints limit fanout. Slack, clocks, routing
  and the rest were not run, and no GDS was written.
- The four-state check and the gate-level benches were not run on the new
  netlist. ``make check-final``, ``make check-clock-final`` and ``make
  scan-shift`` passed on it (44,942 flops in 16 chains, 2 lockup latches, no
  mismatch), the last with every copy's test enable held high in shift.
