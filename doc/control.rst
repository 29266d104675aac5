Control units
=============

The control units are the two reset synchronizers (``dte_reset_sync``), the
register bridge (``dte_reg_bridge``) and the registers (``dte_regs``). The
bridge carries one register access at a time from ``mgmt_clk`` to
``core_clk`` and back with a four-phase request and acknowledge. The registers
sit in the core domain and talk to the walker, the fill unit and the bridge.
These notes give what the interface document (Taniwha-DTE interface,
Registers and Resets) leaves to the implementation.

Bridge handshake
----------------

The management side has three states: waiting for the acknowledge to fall,
idle, and waiting for the acknowledge. A normal access runs as follows:

- In idle, ``reg_req`` high at an edge loads ``reg_we``, ``reg_addr`` and
  ``reg_wdata`` into the holding registers and raises ``req``.
- The core side sees ``req`` through a two-flop synchronizer. While it is
  idle with ``ack`` low, it loads the held fields into ``acc_we``,
  ``acc_addr`` and ``acc_wdata`` and pulses ``acc_req`` one cycle later.
- ``dte_regs`` answers with ``acc_done`` and ``acc_rdata``. The core side
  loads the read-data holding register and raises ``ack`` on the same edge.
- The management side sees ``ack`` through its synchronizer, loads
  ``reg_rdata``, pulses ``reg_ack`` and drops ``req``.
- The core side drops ``ack`` once it sees ``req`` low. The management side
  goes back to idle once it sees ``ack`` low.

With the clocks as built, ``reg_ack`` is high in the fourth ``mgmt_clk``
cycle after an idle bridge takes the request. An access that follows another
directly starts while the bridge still waits for the acknowledge to fall, so
its ``reg_ack`` is high in the sixth cycle after it starts, and back-to-back
accesses take seven cycles each. The management side never samples ``reg_req`` on the edge that ends the
``reg_ack`` cycle, because it always spends a cycle in the wait state first,
so a requester that keeps ``reg_req`` high can change the fields after that
edge.

The ``acc_*`` registers stay stable from one access to the next, so
``dte_regs`` drives the walker's window fields (``win_we``, ``win_disp``,
``win_index``, ``win_wdata``) straight from them.

Crossings
~~~~~~~~~

Every crossing is a two-flop synchronizer or data that is held stable and
loaded under a synchronized qualifier.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - ``req``
     - management
     - core, ``u_req_sync``
     - synchronizer, no reset
   * - ``ack``
     - core
     - management, ``u_ack_sync``
     - synchronizer, resets to 1
   * - ``irq_level``
     - core (a register in ``dte_regs``)
     - management, ``u_irq_sync`` then ``irq_pin``
     - synchronizer
   * - ``hold_we``, ``hold_addr``, ``hold_wdata``
     - management
     - core, ``acc_we``, ``acc_addr``, ``acc_wdata``
     - qualified by the synchronized ``req``
   * - ``hold_rdata``
     - core
     - management, ``reg_rdata``
     - qualified by the synchronized ``ack``
   * - ``core_rst_n``, ``mgmt_rst_n``
     - pins
     - ``dte_reset_sync``
     - synchronizer

The held fields are stable whenever they are loaded on the far side. The
management side loads ``hold_*`` only in idle, which it reaches only after
seeing ``ack`` low, and the core side drops ``ack`` only after seeing ``req``
low. The core side loads ``hold_rdata`` only when it raises ``ack``, and it
cannot load it again before a new ``req``. None of the holding registers has a
reset, and their load enables are low while their domain is in reset.

The paths into the capture registers must be bounded to one core period
(0.855 ns), as for every crossing in the block. The core side's capture and
read-data registers sit behind one clock gate, ``u_hold_gate``, and the
configuration registers of ``dte_regs`` behind ``u_config_gate``. Both gates
are open during reset and in scan mode.

Resets during an access
~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the core side's state, but not ``ack``, the request
synchronizer or the holding registers. ``ack`` falls only when ``req`` is seen
low, in reset too, so an acknowledge once raised stays high until the
management side has taken it and dropped ``req``. That side then completes
with the read data from before the reset, and the core side takes no access
while ``ack`` is high. The access is therefore not performed again, and
``hold_rdata`` keeps its value until it has been sampled. An access that the
core side had taken but not yet acknowledged is seen after the reset as a
request with ``ack`` low, and is performed again on the reset register values.
A write that reached ``dte_regs`` in the last cycle before the reset is
cleared with the registers, so only its repeat remains.

After power-on, ``ack`` and the request synchronizer are unknown until the
management reset has cleared ``req``, as ``req`` itself is. They clear two and
three core cycles later, whichever reset ends first.

A management reset drops ``req``. The acknowledge synchronizer resets to 1,
so after the reset the management side waits until the core side has
actually dropped ``ack`` before it takes an access, and a stale acknowledge is
never taken. The release through the reset sequence and this wait are why
an access that starts just after the release of ``mgmt_rst_n`` can complete
more than eight cycles after its start (Taniwha-DTE interface, Register port,
gives the bound). An access that the core side is still performing when it sees
``req`` fall is marked aborted. It completes in ``dte_regs`` but raises no
``ack``, so its data cannot be taken as the answer to the next access. A
write in flight may or may not take effect, as the interface allows.

``reg_ack`` and ``reg_irq`` are forced low from the edge at which the
synchronized management reset closes the port. An access that completes in
the two or three ``mgmt_clk`` cycles between the pin falling and the port
closing can still give its ``reg_ack``. We take the interface's "asserted" to
mean the synchronized reset, because the pin is asynchronous. A requester that
is itself reset by ``mgmt_rst_n`` ignores such an acknowledge.

None of this depends on the clock ratio. The unit testbench also runs with
the core clock at 60 ns, six times slower than the management clock, where a
stale acknowledge or a capture during a management reset would show.

Reset sequence
--------------

``dte_reset_sync`` samples the inverted pin in two flops (``sync_first``,
``sync_second``), then drives ``port_close_q`` and ``rst_q``. The top adds one
register per unit instance (the reset tree). Edges count from the first edge
that samples the pin; a metastable first flop can add one.

.. list-table::
   :header-rows: 1

   * - edge
     - assertion
     - release
   * - 1
     - ``sync_first`` rises
     - ``sync_first`` falls
   * - 2
     - ``sync_second`` rises
     - ``sync_second`` falls
   * - 3
     - ``port_close`` rises, ports closed
     - ``rst_q`` falls, ``port_close`` held
   * - 4
     - ``rst_q`` rises
     - tree registers and ``port_close`` fall
   * - 5
     - tree registers rise, units in reset
     -

The ports close two edges before the units reset, so a beat accepted on the
last open edge reaches logic that is not yet in reset. On release, ``rst_q``
falls one edge early (it is ``sync_second & port_close_q``), so the tree and
``port_close`` fall on the same edge and no port is open while the logic
behind it is still in reset. ``port_close`` falls at edge 4, and
``rx_tready`` and ``fill_tready`` rise at edge 5, within the eight cycles that
the interface allows. A plain chain from ``port_close`` to
``rst`` would reopen the ports two edges before the units leave reset.

With ``scan_mode`` high, ``port_close`` and ``rst`` follow the inverted pin
directly.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A pin held low for N cycles keeps ``sync_second`` high for N cycles, or N-1
when the asynchronous edges fall badly. ``rst_q`` is high for one cycle less
than ``sync_second``, so the units see at least N-2 cycles of ``rst``. Two
cycles of ``sync_second`` are needed before ``rst_q`` rises at all, so a pin
pulse shorter than three cycles can close the ports without resetting the
units.

- Core, 8 ``core_clk`` cycles: the units get at least six cycles of ``rst``,
  where each clears its state in one. The core side of the bridge needs
  nothing more. It keeps a raised acknowledge through the reset and takes a
  still-high request with ``ack`` low as a new access.
- Management, 8 ``mgmt_clk`` cycles: the bridge's management side and the
  interrupt synchronizer get at least six cycles of ``rst``. ``req`` then
  stays low for the reset plus at least two cycles while the acknowledge
  synchronizer clears, which is far longer than the two core cycles the core
  side needs to see it fall.

Register decode
---------------

``dte_regs`` decodes the full 12-bit word address. Register accesses complete
one cycle after ``acc_req``. A window access while the walker is idle pulses
``win_req`` and completes on ``win_ack``. Read data is 0 for every write and
for every rejected access.

.. list-table::
   :header-rows: 1

   * - address
     - decode
     - notes
   * - 0x000
     - ``ID``
     - constant 0x44544501
   * - 0x001
     - ``CONTROL``
     - bit 0 written as 1 pulses ``start`` when ``busy`` is low and clears
       ``DONE``, else sets ``REJECTED``
   * - 0x002
     - ``STATUS``
     - bits 1 to 3 are write-one-to-clear
   * - 0x003 to 0x008
     - configuration
     - behind ``u_config_gate``. A ``FILL_BASE`` write pulses
       ``fill_base_write`` in the cycle after, with the new ``fill_base``
   * - 0x009
     - ``ELEMENTS``
     - loaded from the walker's ``elements`` on ``done``
   * - ``a[11] ^ a[10]``
     - windows, 0x400 to 0xBFF
     - ``win_disp = a[11]``, ``win_index = a[9:0]``; rejected while ``busy``
   * - others
     - unlisted
     - read 0, writes ignored

The status bits are updated in a fixed order within a cycle. A write-one-to-clear
comes first, so an event in the same cycle (``done``, a rejection,
``fill_dropped``) still sets its bit. An accepted ``START`` clears ``DONE``
last, so that a ``done`` from the previous operation in the same cycle cannot
leave ``DONE`` set with the new operation running. ``ERROR`` and ``ELEMENTS``
are loaded on ``done`` and kept until the next one.

``MODE`` reads back as written, operator 7 included. The walker maps operator
7 to ``COPY`` when the operation starts. ``irq_level`` is registered
(``DONE & IRQ_ENABLE[0]``, one cycle late), so the crossing starts at a flop.

Verification
------------

The unit testbench (``dte_control_tb``) runs the bridge, the registers, both
reset synchronizers and a walker model at 855 ps and 10 ns with an offset
between the clocks. It checks every register, the write-one-to-clear bits,
rejected window accesses and starts, back-to-back accesses, and minimum-length
resets of each domain swept across every phase of the handshake. It also
checks an access in the first cycle after each reset and the port and reset
order on every edge. Ten deliberately broken copies of the RTL each fail it.

A read of ``BASE``, a write of ``BASE`` and a ``START`` write each meet a core
reset of 8 to 24 core cycles whose pin falls from 12 cycles before the rise of
``ack`` to past the management side's load of the read data, 2,652 trials in
all. An acknowledged access must complete with the data read before the reset
and be performed exactly once (``acc_req`` and ``start`` pulses, ``BASE`` and
``STATUS`` after the reset). An access not yet acknowledged must be performed
once more after the reset. Every trial must give one ``reg_ack``, and
``hold_rdata`` must keep its value from the rise of ``ack`` to the load of
``reg_rdata`` throughout the bench.
