Clock tree behind the clock gates
=================================

Layout N's routed ``core_clk`` tree reached 366.7 ps at SS, against an aim of
360 ps, and the same flow on the placement of a changed RTL (the second
placement below, 180,140 final cells) reached 396.0 ps, over the 380 ps limit.
We traced both routed trees pin by pin before changing anything, then changed
how the clock gates meet the tree. All runs below start from the placed
databases of those two layouts and redo the flow from the clock tree on, at
four threads.

The gate-copy step and its settings stand on branch ``clocktree`` (head
``defc223``), outside release 1.0, because equivalence gave no answer on the
copied gates and layout N's placement missed setup with them.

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
