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
65 with 12 chains in each partition and 17 at the top. Bits 0 to 11 belong to
``u_tracker_se``, 12 to 23 to ``u_tracker_ne``, 24 to 35 to ``u_tracker_sw``,
36 to 47 to ``u_tracker_nw`` and 48 to 64 to the top.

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
   * - flush or flush-local
     - window 0 to 31, or any target
     - the object's epoch toggles; answered with status 0 once every operation opened before it has completed
   * - flush
     - window index above 31
     - answered with status 2; no epoch toggles

The open writes ones into the bitmap at every index at or above its count, so
an ack or resend with an index at or above the count is stale. A handle stays
open until both counts are zero, so the completion follows both the last
fragment sent and the last ack, in whichever order they arrive.

A single-bit ECC error found on the read of an event's handle is corrected,
counted in ``ECC_CORR_COUNT``, and the event then has its normal outcome. A
double-bit error counts in ``ECC_UNCORR_COUNT``. If the handle was closed, the
event has the outcome it has on a closed handle. If an operation was open, the
event is dropped, the handle closes, an error completion is emitted and
``ECC_STATUS`` records the handle if it is empty. An open dropped this way is
also a protocol error. The window count keeps the lost operation when window
held is set in the error completion, and the target count when target held is
set. Software releases those counts with ``FLUSH_RELEASE``.

Error injection
~~~~~~~~~~~~~~~

A command written to ``ECC_INJECT`` arms one handle with a 7-bit mask. The
next write-back of that handle's state word, by an event of any outcome
(stale, protocol error and dropped events included), XORs the mask into check
bits [63:57], and the injection is then disarmed. The next event of the handle
then finds one error for a mask with one bit set and a double-bit error for a
mask with two bits set. Only these two kinds of mask are defined. With three
or more bits set the outcome depends on the distance between the two events:
read from the macro, an odd count of flipped bits can be taken as a single-bit
error at a data position and the corrected word then differs from the one
written, while an event close enough behind takes the word before injection
and counts a single-bit error for an odd count and a double-bit error for an
even one. One injection is armed at a time for the whole block. The next
``ECC_INJECT`` command, for a handle in any partition, replaces it before it
has happened, and a handle that receives no event stays armed until that
command or a core reset. Writes that issue no command and ``FLUSH_RELEASE``
commands leave it armed.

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
* Software keeps fewer than 2,048 lost operations of each kind unreleased,
  counting each error completion with window held or target held set once for
  that kind, and each release once. At 2,048 the block takes no open until a
  release lowers the figure (Pambiche-ACT specification, Release after a
  double-bit error), and every flush accepted after the held open waits in the
  request buffer. Two such flushes fill it, and if neither is of an object
  that a lost operation holds, no release can be given and the block stops.
* The event and flush streams are idle when ``bist_mode`` rises, and a core
  reset follows every BIST pass before functional use.

Throughput and latency
----------------------

Each stream takes one event a cycle while its queue has credit. Its input
register holds two events, so a stream whose head event waits takes one more
event before its ready falls. With handles spread over the eight banks the
block sustains three events a cycle. Every bank retires one event a cycle,
including back-to-back events to one handle. A bank's queue holds
``EVENT_QUEUE_DEPTH`` (8) events, so a burst of events to one bank stalls the
streams once the queue is full. Streams that wait for one bank's queue take
its credits in the fixed order ``tx_``, ``rx_``, ``rt_``, so a later stream
waits for as long as the earlier ones keep that queue full. The transmit
stream also stalls while the open at its head has no room among the 8
increments that each target macro's fold queue holds.

The idle latency, from the edge at which an event is accepted at its pin to
the edge at which its completion is accepted on ``cpl_valid``/``cpl_ready``, is
10 cycles when ``cpl_ready`` is high and the queues are empty. An event's
count reaches its counter register 9 ``clk`` edges after the event is accepted,
or later when its bank's queue holds earlier events.

Where requests meet
-------------------

Each table below takes one resource (a handle, a target or window, a flush, a
register, a reset domain) and gives the outcome wherever two requests can meet
on it. Where the outcome depends on timing inside the block that the ports do
not show, the order is free, and either outcome is correct.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Events for one handle accepted at one edge on several streams
     - applied in the order ``tx_``, ``rx_``, ``rt_``
   * - Events for one handle accepted at different edges, on any streams
     - applied in the order accepted; an event waits in its input register for earlier events of its handle on the other streams
   * - Event behind another event for the same handle, any distance
     - sees the result of the earlier one
   * - Events for different handles on different streams
     - order free, except that completions of one bank leave in the order its events were applied
   * - Last fragment sent and last ack of one operation
     - either order; the target count is lowered at the fragment sent, the window count at the ack, and one completion follows the later of the two
   * - Open for a handle whose earlier operation has not closed
     - protocol error; the earlier operation goes on
   * - Two completions of one handle
     - leave in the order of their operations
   * - Completion against the flush response of a flush that waited for it
     - order free: a response can leave while such a completion still waits at ``cpl_ready``

Flushes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Open of target T or window W accepted at or before the edge at which a flush of T or W is accepted
     - counted before the flush; the flush waits for it
   * - Open accepted after a flush of its target or window, with no other flush of the object outstanding
     - counted after the flush, also while the flush waits in the request buffer
   * - Open accepted after the later of two outstanding flushes of one object
     - order free against the later flush: it may be counted before it, and the later flush then waits for it too
   * - Flush of an object that has a flush outstanding
     - accepted into the two-entry request buffer, taken only once the earlier flush is answered; it holds every request behind it, and ``flreq_ready`` falls when the buffer is full
   * - Two flushes of one object
     - answered in the order accepted
   * - Flushes of different objects
     - independent; responses in any order
   * - Flush of an object with no open operation before it
     - answered without waiting for any event
   * - Malformed flush (window index above 31) behind other requests
     - answered with status 2 once it reaches the head of the buffer and no answered flush waits for the response register; order free against other responses
   * - More than eight flushes outstanding
     - further requests wait in the request buffer until one is answered, and ``flreq_ready`` falls when the buffer is full
   * - Local or remote completion, or a rejected open, and a flush of its object
     - the decrement is counted in the epoch that the open carried; a flush that waits for the operation is answered after the decrement

Releases
~~~~~~~~

A command written to ``FLUSH_RELEASE`` reaches the flush logic at the second
``clk`` edge after the ``axi_clk`` edge at which its write is taken. It applies
to the oldest flush of its object that was accepted before that edge and is
not yet answered.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Release while the flush of its object waits in the request buffer
     - held with the request and applied when the flush is taken; any number can wait
   * - Release while the flush of its object is pending
     - the count of the flush's old epoch is lowered by one; the flush is answered with status 1 when that count reaches zero
   * - Release at the edge at which a decrement of the same count arrives
     - both are applied; the order is free and the result is the same
   * - Release for an object with no flush outstanding, or only one already answered
     - no effect
   * - Release at the edge at which its flush is answered
     - the response carries status 1 and no count is lowered; this happens only when the rules for releases were broken, because a correct release holds the count above zero

Counters and status
~~~~~~~~~~~~~~~~~~~

A counter or ``ECC_STATUS`` clear is applied at the first ``clk`` edge after
the ``axi_clk`` edge at which its write is taken, and a read returns the
register as it stands at the ``axi_clk`` edge at which the read address is
taken.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter read at the edge at which an event increments it
     - returns the value before the increment
   * - Counter clear at the edge at which an event increments it
     - the counter holds that edge's increments after the clear; no event is lost or counted twice
   * - Event in flight when a counter is read or cleared
     - order free: it is counted before or after, once
   * - Counter at all ones and a further event
     - stays at all ones until cleared
   * - Read and write of one register at one AXI edge
     - the read returns the value before the write
   * - Read after the write response
     - sees the write
   * - ``ECC_STATUS`` cleared at the edge at which a new error completion is recorded
     - the new handle is recorded
   * - Error completion while ``ECC_STATUS`` is valid
     - not recorded; the first handle stays
   * - ``ECC_STATUS`` against its error completion at the north pins
     - ``ECC_STATUS`` is valid no later than the first edge at which the completion can be accepted, and may show the handle while the completion waits at ``cpl_ready``
   * - ``ECC_INJECT`` written while an event for its handle is in flight
     - order free: the injection may land on that event's write-back or on the next one; every event accepted after the write response sees it
   * - ``ECC_INJECT`` taken in the partition at the edge at which a second command arrives
     - the first is applied to its event and the second is armed

AXI4-Lite
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AW and W channels
     - either may come first; the write takes effect when both are taken, and the channel taken first is not taken again until the write completes
   * - New write address or data while a write response waits on ``axi_bready``
     - not taken until the response is accepted
   * - Read and write at one edge
     - both taken; one read and one write can be in progress at a time
   * - Command register written with bit 31 set and strobe 3 high
     - fields updated by their strobes, then the command is issued
   * - Command register written without bit 31 set or without strobe 3
     - fields updated by their strobes; no command
   * - Command written while ``STATUS.init_done`` is low
     - ``SLVERR``; fields unchanged, no command

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Event or flush request accepted at the edge at which ``rst_n`` is first sampled low
     - discarded by the reset
   * - Completion or flush response at the edge at which ``rst_n`` is first sampled low
     - delivered if ready is high; ``cpl_valid`` and ``flrsp_valid`` are low from the next cycle
   * - Events, flushes and completions in flight at a core reset
     - discarded, with every handle and every count
   * - AXI4-Lite read during a core reset, or before ``STATUS.init_done`` rises
     - returns the core registers' reset values
   * - Command whose write is taken in the last two ``clk`` cycles before ``STATUS.init_done`` falls
     - answered ``OKAY`` and may be lost to the reset, which clears what it acts on
   * - AW, W or AR handshake at the ``axi_clk`` edge at which ``axi_rst_n`` is first sampled low
     - discarded; no response follows
   * - B or R handshake at that edge
     - completes
   * - Command whose write response has been issued, then ``axi_rst_n``
     - takes effect in the core domain
   * - Event path during an AXI reset
     - runs on; counters, ``ECC_STATUS`` and BIST results keep counting and recording
   * - Both resets released at one edge
     - each domain leaves reset at that edge, and ``axi_clk`` divides from it on

BIST
~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``bist_start`` high before ``bist_mode`` rises, and held
     - no start until ``bist_start`` falls and rises again
   * - ``bist_mode`` falling at the edge after ``bist_start`` rises
     - no start
   * - ``bist_start`` rising while a pass runs
     - ignored
   * - ``bist_start`` rising after ``bist_done``
     - a new pass; the fail bits clear at its start
   * - ``bist_mode`` falling during a pass
     - the controllers stop without ``bist_done``; the fail bits found so far stay
   * - Events or flush requests when ``bist_mode`` rises
     - a request accepted at the edge at which ``bist_mode`` is first sampled high is taken, and its outcome, like that of every event still in the block, is undefined
   * - Core reset after a pass
     - clears ``BIST_FAIL``, ``BIST_DONE`` and the pins' ``bist_done`` and ``bist_fail``

AXI4-Lite registers
-------------------

Addresses are byte addresses of 32-bit registers, decoded on bits [11:2]. A
read of an address not listed returns zero with ``DECERR``, and a write to it
has no effect and returns ``DECERR``. A write to a read-only register returns
``OKAY`` and has no effect. Bits not listed read zero. ``OKAY`` is 0b00,
``SLVERR`` 0b10 and ``DECERR`` 0b11. Write strobes select the bytes written, a
counter is cleared by any write with at least one strobe set, and a write with
no strobe set changes nothing. Writes to the command registers while the core
domain is in reset or clearing (``STATUS.init_done`` low) have no effect and
return ``SLVERR``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 0x41435401
     - constant
   * - 0x004
     - ``STATUS``
     - RO
     - [0] init_done, [1] bist_done, [2] bist_fail, [3] ECC status valid
     - 0 (``rst_n``)
   * - 0x008
     - ``ECC_STATUS``
     - RW1C
     - [9:0] handle of the first error completion, [31] valid; a write with strobe 3 and bit 31 set clears both
     - 0 (``rst_n``)
   * - 0x00C
     - ``ECC_INJECT``
     - WO (command)
     - [9:0] handle (strobes 0 and 1), [22:16] mask XORed into state word bits [63:57] (strobe 2), [31] arm; reads zero
     - fields 0 (``axi_rst_n``)
   * - 0x010
     - ``FLUSH_RELEASE``
     - WO (command)
     - [8:0] object (strobes 0 and 1), [9] kind, 0 target, 1 window (strobe 1), [31] go; reads zero
     - fields 0 (``axi_rst_n``)
   * - 0x020
     - ``PROTO_ERR_COUNT``
     - RW
     - protocol errors, saturating at all ones; any write clears
     - 0 (``rst_n``)
   * - 0x024
     - ``STALE_COUNT``
     - RW
     - stale events, as above
     - 0 (``rst_n``)
   * - 0x028
     - ``ECC_CORR_COUNT``
     - RW
     - corrected single-bit errors, as above
     - 0 (``rst_n``)
   * - 0x02C
     - ``ECC_UNCORR_COUNT``
     - RW
     - double-bit errors, as above
     - 0 (``rst_n``)
   * - 0x040
     - ``BIST_FAIL``
     - RO
     - [17:0] fail bit of each macro, by BIST index
     - 0 (``rst_n``), and at each BIST start
   * - 0x044
     - ``BIST_DONE``
     - RO
     - [4:0] done bit of each controller: partitions 0 to 3, then the top
     - 0 (``rst_n``), and at each BIST start

The BIST index of a macro is 4 x partition + 0 for ``u_bank0_state``, 1 for
``u_bank0_acks``, 2 for ``u_bank1_state``, 3 for ``u_bank1_acks``, and 16 and
17 for ``u_target_lo`` and ``u_target_hi``. Partitions 0 to 3 are
``u_tracker_se``, ``u_tracker_ne``, ``u_tracker_sw`` and ``u_tracker_nw``.

The fields of a command register keep their values from one write to the
next, so a command can reuse fields written earlier. A command is issued when
the register is written with bit 31 set and strobe 3 high. An ``ECC_INJECT``
command arms its handle at the second ``clk`` edge after the ``axi_clk`` edge
at which the write is taken, and a ``FLUSH_RELEASE`` command reaches the flush
logic at the same edge, which is the first edge at which the write response
can be accepted.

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
     - from the cycle after ``rst_n`` is first sampled low, every event, flush and completion port is not ready or not valid; ``axi_clk`` keeps running; ``STATUS.init_done`` falls at the next ``clk`` edge, and AXI reads and commands taken after that edge return the reset values of core state and get ``SLVERR``
     - the banks and folds clear their macros for 128 cycles; ``tx_ready``, ``rx_ready``, ``rt_ready`` and ``flreq_ready`` rise one ``clk`` edge after ``STATUS.init_done``, at most 140 cycles after release
   * - ``axi_rst_n`` alone
     - from the ``axi_clk`` edge at which it is first sampled low, ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low; the event path runs on
     - an address or data can be taken from the second ``axi_clk`` edge at which ``axi_rst_n`` is sampled high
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
     - a rise of ``bist_start`` (low at one edge, high at the next) starts March C- on all 18 macros one cycle later, if ``bist_mode`` is still high then; ``bist_done`` rises when all are tested, and ``bist_fail`` with it if any failed; the event and flush streams are not ready; a core reset must follow before functional use
