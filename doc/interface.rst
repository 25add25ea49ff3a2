Pambiche-ACT interface
======================

This document gives what is seen at the ports and registers of ``act_top``,
fully enough to build a testbench from. Behaviour behind it is in the
Pambiche-ACT specification. All streams use valid/ready handshakes: a transfer
happens at a rising edge of ``clk`` at which valid and ready are both high,
valid must not depend on ready, and data is stable while valid is high and
ready low. Every port is sampled and driven on ``clk`` except the AXI4-Lite
channels, which are sampled and driven on ``axi_clk`` edges (see Clocks and
resets).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, synchronous
   * - ``tx_valid``, ``tx_ready``, ``tx_data``
     - in, out, in
     - 1, 1, 64
     - south
     - transmit engine events
   * - ``rx_valid``, ``rx_ready``, ``rx_data``
     - in, out, in
     - 1, 1, 64
     - south
     - receive engine events (remote acknowledgements)
   * - ``rt_valid``, ``rt_ready``, ``rt_data``
     - in, out, in
     - 1, 1, 64
     - south
     - retransmit engine events (fragment resent)
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 48
     - north
     - completion events
   * - ``flreq_valid``, ``flreq_ready``, ``flreq_data``
     - in, out, in
     - 1, 1, 16
     - north
     - flush requests
   * - ``flrsp_valid``, ``flrsp_ready``, ``flrsp_data``
     - out, in, out
     - 1, 1, 16
     - north
     - flush responses
   * - ``axi_rst_n``
     - in
     - 1
     - west
     - AXI4-Lite reset, active low, synchronous to ``axi_clk``
   * - ``axi_phase``
     - out
     - 1
     - west
     - high in the ``clk`` cycle that ends with a rising edge of ``axi_clk``
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_awprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - west
     - write address channel (``axi_awprot`` is ignored)
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - west
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - west
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``, ``axi_arprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - west
     - read address channel (``axi_arprot`` is ignored)
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - west
     - read data channel
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - west
     - scan shift enable and scan mode; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` each
     - west
     - one bit per scan chain
   * - ``bist_mode``, ``bist_start``
     - in
     - 1, 1
     - west
     - memory BIST mode and start
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - west
     - memory BIST result

``SCAN_CHAINS`` is 4 x ``TRACKER_SCAN_CHAINS`` + ``TOP_SCAN_CHAINS``, which is
64 with 12 chains in each partition and 16 at the top. Bits 0 to 11 belong to
``u_tracker_se``, 12 to 23 to ``u_tracker_ne``, 24 to 35 to ``u_tracker_sw``,
36 to 47 to ``u_tracker_nw`` and 48 to 63 to the top.

Event formats
-------------

Bits not listed are ignored.

.. list-table:: ``tx_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - handle
   * - 10
     - kind: 1 open, 0 fragment sent
   * - 17:11
     - fragment count (open only), valid range 1 to 64
   * - 26:18
     - target (open only)
   * - 31:27
     - window (open only)
   * - 56:32
     - cookie (open and fragment sent)

.. list-table:: ``rx_data`` and ``rt_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - handle
   * - 15:10
     - fragment index
   * - 56:32
     - cookie

.. list-table:: ``cpl_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - handle
   * - 34:10
     - cookie (zero in an error completion)
   * - 43:35
     - target (zero in an error completion)
   * - 44
     - retransmitted (zero in an error completion)
   * - 45
     - error: the operation was lost to an ECC double-bit error and the handle closed
   * - 46
     - window held: the lost operation still holds its window count (error completion only)
   * - 47
     - target held: the lost operation still holds its target count (error completion only)

.. list-table:: ``flreq_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - object: target 0 to 511, or window 0 to 31
   * - 9
     - kind: 0 flush-local of a target, 1 flush of a window
   * - 15:10
     - tag

.. list-table:: ``flrsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - status: 0 done, 1 released, 2 malformed
   * - 8:2
     - zero
   * - 9
     - kind, as in the request
   * - 15:10
     - tag, as in the request

Event outcomes
--------------

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Outcome
   * - open
     - handle closed, count 1 to 64
     - handle opened; target and window counts raised in the current epochs
   * - open
     - handle open, or count 0 or above 64
     - protocol error counted; no state change; counts unchanged in the end
   * - fragment sent
     - handle open, cookie equal, local count above zero
     - local count lowered; at zero the target count is lowered, and if the remote count is zero a completion is emitted and the handle closes
   * - fragment sent
     - handle open, cookie differs
     - stale event counted; no state change
   * - fragment sent
     - handle closed, or cookie equal and local count zero
     - protocol error counted; no state change
   * - ack
     - handle open, cookie equal, bit clear
     - bit set, remote count lowered; at zero the window count is lowered, and if the local count is zero a completion is emitted and the handle closes
   * - ack
     - handle closed, cookie differs, or bit already set
     - stale event counted; no state change
   * - resend
     - handle open, cookie equal, bit clear
     - retransmitted flag set
   * - resend
     - handle closed, cookie differs, or bit already set
     - stale event counted; no state change

The open writes ones into the bitmap at every index at or above its count, so
an ack or resend with an index at or above the count is stale. A handle stays
open until both counts are zero, so the completion follows both the last
fragment sent and the last ack, in whichever order they arrive.

A single-bit ECC error found on the read of an event's handle is corrected,
counted in ``ECC_CORR_COUNT``, and the event then has its normal outcome. A
double-bit error counts in ``ECC_UNCORR_COUNT``. If the handle was closed, the
event has the outcome it has on a closed handle. If an operation was open, the
event is dropped, the handle closes, an error completion is emitted and
``ECC_STATUS`` records the handle if it is empty. The window count keeps the lost
operation when window held is set in the error completion, and the target
count when target held is set. Software releases those counts with
``FLUSH_RELEASE``.

Software rules
--------------

* A cookie is reused on a handle only when no fragment sent, ack or resend
  carrying its earlier use can still arrive. A late event with the same cookie
  is otherwise applied to the new operation.
* The transmit engine delivers the events of one operation in order, the open
  first.
* An error completion ends the operation that software has open on its
  handle. Software releases the window of that operation when window held is
  set, and its target when target held is set, under the conditions of the
  specification (Pambiche-ACT specification, Release after a double-bit
  error). In short, a lost operation is released once, for the only
  outstanding flush of the object, and only if its open was accepted at or
  before that flush.

Throughput and latency
----------------------

Each stream takes one event a cycle while its queue has credit. With handles
spread over the eight banks the block sustains three events a cycle. Every
bank retires one event a cycle, including back-to-back events to one handle.
A bank's queue holds ``EVENT_QUEUE_DEPTH`` (16) events, so a burst of events to
one bank stalls the streams once the queue is full.

The idle latency, from the edge at which an event is accepted at its pin to
the edge at which its completion is accepted on ``cpl_valid``/``cpl_ready``, is
9 cycles when ``cpl_ready`` is high and the queues are empty.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Events for one handle accepted at one edge on several streams
     - applied in the order ``tx_``, ``rx_``, ``rt_``
   * - Event behind another event for the same handle, any distance
     - sees the result of the earlier one
   * - Open of target T or window W accepted at or before the edge at which a flush of T or W is accepted
     - counted before the flush; the flush waits for it
   * - Open accepted after a flush of its target or window
     - counted after the flush, also while the flush waits in the request buffer; if an earlier flush of the same object is still pending when the open is steered, the order against the later flush is free and it may also wait for the open
   * - Flush of an object that has a flush pending
     - accepted into the two-entry request buffer, but taken only after the pending one is answered; it holds every request behind it, and ``flreq_ready`` falls when the buffer is full
   * - Two flushes of one object
     - answered in the order accepted
   * - Flushes of different objects
     - independent; responses in any order
   * - Flush response against the completion events of the operations it waited for
     - order free: a response can leave while such a completion still waits at ``cpl_ready``
   * - More than eight flushes pending
     - further requests wait in the request buffer until one is answered, and ``flreq_ready`` falls when the buffer is full
   * - Counter read at the edge at which an event increments it
     - returns the value before the increment
   * - Counter write (clear) at the edge at which an event increments it
     - the counter holds that edge's increments after the clear
   * - ``ECC_INJECT`` written while an event for its handle is in flight
     - order free: the injection may land on that event's write-back or on the next one; every event accepted after the write response sees it
   * - Last fragment sent and last ack of one operation
     - either order; the target count is lowered at the fragment sent, the window count at the ack, and one completion follows the later of the two
   * - ``FLUSH_RELEASE`` while the flush of its object waits in the request buffer
     - held with the request and applied when the flush is taken
   * - ``FLUSH_RELEASE`` at the edge at which a decrement of the same count arrives
     - both are applied; the order is free and the result is the same
   * - AW and W channels
     - either may come first; the write takes effect when both are taken
   * - Read and write of one register at one AXI edge
     - the read returns the value before the write
   * - ``ECC_STATUS`` cleared at the edge at which a new error completion is recorded
     - the new handle is recorded

AXI4-Lite registers
-------------------

Addresses are byte addresses of 32-bit registers, decoded on bits [11:2]. A
read of an address not listed returns zero with ``DECERR``, and a write to it
has no effect and returns ``DECERR``. A write to a read-only register returns
``OKAY`` and has no effect. Write strobes select the bytes written, a counter
is cleared by any write with at least one strobe set, and a write with no
strobe set changes nothing. Writes to the command registers while the core
domain is in reset or clearing (``STATUS.init_done`` low) have no effect and
return ``SLVERR``. One read and one write can be in progress at a time, and no
new write address or data is taken while a write response waits on
``axi_bready``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41435401
   * - 0x004
     - ``STATUS``
     - RO
     - [0] init_done, [1] bist_done, [2] bist_fail, [3] ECC status valid
   * - 0x008
     - ``ECC_STATUS``
     - RW1C
     - [9:0] handle of the first error completion, [31] valid; writing 1 to bit 31 clears it
   * - 0x00C
     - ``ECC_INJECT``
     - WO (command)
     - [9:0] handle, [22:16] mask XORed into state word bits [63:57], [31] arm; reads zero
   * - 0x010
     - ``FLUSH_RELEASE``
     - WO (command)
     - [8:0] object, [9] kind (0 target, 1 window), [31] go; reads zero
   * - 0x020
     - ``PROTO_ERR_COUNT``
     - RW
     - protocol errors, saturating at all ones; any write clears
   * - 0x024
     - ``STALE_COUNT``
     - RW
     - stale events, as above
   * - 0x028
     - ``ECC_CORR_COUNT``
     - RW
     - corrected single-bit errors, as above
   * - 0x02C
     - ``ECC_UNCORR_COUNT``
     - RW
     - double-bit errors, as above
   * - 0x040
     - ``BIST_FAIL``
     - RO
     - [17:0] fail bit of each macro, by BIST index
   * - 0x044
     - ``BIST_DONE``
     - RO
     - [4:0] done bit of each controller: partitions 0 to 3, then the top

The BIST index of a macro is 4 x partition + 0 for ``u_bank0_state``, 1 for
``u_bank0_acks``, 2 for ``u_bank1_state``, 3 for ``u_bank1_acks``, and 16 and
17 for ``u_target_lo`` and ``u_target_hi``.

A command register issues its command when it is written with bit 31 set and
strobe 3 high. The command takes effect in the core domain within four
``clk`` cycles of the write response.

Clocks and resets
-----------------

``axi_clk`` is ``clk`` divided by two inside the block. ``axi_phase`` is high
in the ``clk`` cycle that ends with a rising edge of ``axi_clk``. The AXI4-Lite
master must launch and sample on those edges only, with 940 ps of budget each
way against ``axi_clk``. In shift mode ``scan_mode`` holds the divider open.

``rst_n`` must be held low for at least four ``clk`` cycles and ``axi_rst_n``
for at least four ``axi_clk`` cycles. The resets are synchronous, so from
power-up every output is undefined until ``rst_n`` has been sampled low at two
rising edges of ``clk``, and the AXI4-Lite outputs until ``axi_rst_n`` has
been sampled low at two rising edges of ``axi_clk``. Either can be asserted alone, at any
time, and both may be released at one edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` alone
     - every event, flush and completion port is not ready or not valid; ``axi_clk`` keeps running; AXI reads return reset values of core state
     - the banks clear their macros for 128 cycles; ``tx_ready``, ``rx_ready``, ``rt_ready`` and ``flreq_ready`` rise when ``STATUS.init_done`` rises, at most 140 cycles after release
   * - ``axi_rst_n`` alone
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low; the event path runs on
     - the first ``axi_clk`` edge after release can take an address
   * - both
     - as both rows above; ``axi_clk`` follows ``clk`` undivided while both are low
     - ``axi_clk`` divides from the release on

Counters, ``ECC_STATUS`` and the BIST results are core state: ``rst_n`` clears
them and ``axi_rst_n`` does not.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Behaviour
   * - functional
     - ``scan_en``, ``scan_mode``, ``bist_mode`` low
     - as above
   * - scan shift
     - ``scan_en`` and ``scan_mode`` high, ``clk`` at 100 MHz
     - every flip-flop shifts from ``scan_in`` to ``scan_out`` of its chain
   * - memory BIST
     - ``bist_mode`` high, ``scan_en`` and ``scan_mode`` low
     - ``bist_start`` high for one or more cycles starts March C- on all 18 macros; ``bist_done`` rises when all are tested, and ``bist_fail`` with it if any failed; no event or flush is accepted; a core reset must follow before functional use
