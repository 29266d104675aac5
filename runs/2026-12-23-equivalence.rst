Equivalence, 2026-12-23
=======================

We proved the placed netlist equal to the RTL in functional mode with
``make equiv``, and the synthesized netlist with ``make equiv-synth``. The
placed netlist is written from the placement database after the scan swap,
the stitching of the 16 chains and the setup repair. The RTL is every file of
``rtl/`` with ``taniwha_dte`` as the top. Both runs used three threads.

The comparison holds ``scan_en`` and ``scan_mode`` at 0 and leaves
``scan_out`` out of both designs, because the RTL ties it low while the
netlist drives it from the chain ends. Both clocks (``core_clk``,
``mgmt_clk``) are listed, so the check of glitches on clocks and resets is
off. The 36 SRAMs are compared at their pins. Registers are matched freely,
not one to one, and no reset is named, so the RTL may power up in any state
that suits the netlist.

Cause and fix
-------------

The first run of the placed netlist gave no answer within 15 minutes. The
checker found no relation for about 6,000 registers of the RTL. We then ran
synthesis a second time with its inner stages written as hints. The stages do
not change the netlist, and ``make`` compares the two netlists byte for byte
before it uses them.

With the hints the check found a difference at ``u_rx_aligner.port_ready``.
Its cone reads ``entry_last`` and ``record_mem``, two arrays of 12 entries,
with 4-bit pointers that the RTL can let pass the end. Simulation gives x
there and synthesis any value, so we take an unknown value of the RTL as a
don't-care. The reference writer reports exactly these reads (lines 266 and
335 of the receive aligner) and no other unknown value.

.. list-table::
   :header-rows: 1

   * - run
     - hints
     - unknown values of the RTL
     - result
     - time
   * - placed netlist
     - none
     - must match
     - no answer
     - 12 min 8 s
   * - synthesized netlist
     - stages
     - must match
     - no answer, difference at ``port_ready``
     - 12 min 50 s
   * - synthesized netlist
     - stages
     - don't-care
     - equivalent
     - 50 s
   * - placed netlist
     - stages
     - don't-care
     - equivalent
     - 57 s

In the final runs the RTL holds 45,337 register bits against 45,240 flops and
lockup latches in the placed netlist (156,027 cells without taps). The
missing bits are registers that synthesis removed because nothing reads them.
Peak memory was about 4.2 GB. The synthesis run for the hints takes about
30 s, and ``make equiv`` also redoes placement when that is stale (about
3 minutes). After a later fresh placement the placed netlist passed
again, with the whole target taking 1 min 10 s.

Planted fault
-------------

``make equiv-fails`` turns the output buffer of ``reg_ack`` into an inverter
in a copy of the placed netlist and passes only if the check finds the two
designs different. It did so in 5 min 4 s.

A first fault, the first inverter of the registers unit (``u_regs._0431_``)
made a buffer, did not pass either. The check named 92 points that differ,
among them ``reg_ack``, ``reg_irq`` and ``fill_tready``, but ended without an
answer after 17 minutes because it could not build a trace from power-up. We
kept the fault at the port because it ends with a definite result.

Open points
-----------

- Scan shift mode and the chains themselves are not checked here.
- Glitches on clocks and resets, and the crossings between ``mgmt_clk`` and
  ``core_clk``, are not checked, because two clocks are listed.
- The arrays of the receive aligner can be read past their end. A bound
  check in the RTL would let the check demand exact agreement again.
- The routed netlist has not been checked yet.
