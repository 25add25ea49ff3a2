Pambiche-ACT specification
==========================

Pambiche-ACT is the accumulate completion tracker of an HPC network adapter.
It records the progress of RMA accumulate operations, each named by a 10-bit
request handle and split into 1 to 64 fragments, and emits one completion
event when every fragment of an operation has been acknowledged by the remote
side. It also keeps per-target and per-window counts of outstanding
operations, so that software can flush a target (flush-local) or a window
(flush) and learn when every operation opened before the flush has finished.

The block is implemented in ASAP7 at 850 MHz (1.176 ns). The top level,
``act_top``, holds four copies of the hardened partition ``act_tracker`` and
18 SRAM macros of type ``fakeregfile_128x64``. Every timing figure holds at
SS (0.63 V, 100 C) with 5% OCV, and hold also closes at FF.

Ports, event formats and registers are specified in the interface
specification (Pambiche-ACT interface, all sections). This document describes
the behaviour behind them and the structure that implements it.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Handles
     - 1,024
     - 4 partitions x 2 banks x 128 rows
   * - Fragments per operation
     - 1 to 64
     - one ack bitmap word of 64 bits per handle
   * - Local and remote counts
     - 7 bits
     - hold 0 to 64
   * - Targets
     - 512
     - two targets per 64-bit word, 128 words in each of two macros
   * - Windows
     - 32
     - registers at the top
   * - Target count
     - 16 bits per epoch
     - four 16-bit counts per macro word
   * - Window count
     - 12 bits per epoch
     - at most 1,024 open handles plus the rejected opens in flight (fewer than 2,048), and at most 2,047 lost operations left unreleased when an open is taken
   * - Lost operations left unreleased
     - 2,048 of each kind, then opens are held
     - the room that a 12-bit window count leaves beside the open handles and rejected opens in flight
   * - Event queue depth
     - ``EVENT_QUEUE_DEPTH`` = 8
     - 8 to 32 allowed; the depth whose synthesized size comes nearest the estimate (Size)
   * - Flush requests pending
     - 8
     - pending table at the top
   * - Fold queue lanes
     - 8 entries for increments, 4 for each other lane
     - the increment lane absorbs a burst of opens to one target macro while the fold serves its decrements
   * - Cookie
     - 25 bits
     - fills the 57-bit state word

The handle is decoded as follows. Bits [1:0] select the partition, bit [2] the
bank and bits [9:3] the row, so consecutive handles fall in different banks.

.. list-table::
   :header-rows: 1

   * - Handle bits [1:0]
     - Partition instance
   * - 0
     - ``u_tracker_se``
   * - 1
     - ``u_tracker_ne``
   * - 2
     - ``u_tracker_sw``
   * - 3
     - ``u_tracker_nw``

Operation life cycle
--------------------

An operation is opened by a transmit event of kind open. The open carries the
fragment count, target, window and cookie. The steering logic at the top reads
the current epoch bits of the target and the window, increments the open's
target count and window count in those epochs, and attaches the two epoch bits
to the event. The bank then loads both outstanding counts with the fragment
count, writes the ack bitmap with ones at every index at or above the count,
and records target, window, epochs and cookie.

Each fragment sent carries the operation's cookie and decrements the local
count. When the local count reaches zero the operation is locally complete,
and a decrement of the target count in the recorded target epoch is sent to
the top.

Each remote acknowledgement sets its fragment's bitmap bit and decrements the
remote count. When the remote count reaches zero the operation is remotely
complete, and a decrement of the window count in the recorded window epoch is
sent to the top.

The handle closes when both counts are zero, and its completion event is
emitted at that point, by whichever of the two events comes last. The last
acknowledgement can come before the last fragment sent, because the transmit
stream can be held behind an event for a stalled bank while the receive stream
goes on. The handle then stays open with a remote count of zero and a full
bitmap, and its window count has already been lowered. The completion and the
decrement of the event that closes the handle leave the bank in one record.

A fragment resent event marks the handle as retransmitted. The flag is
reported in the completion event.

Stale events
~~~~~~~~~~~~

A fragment sent, acknowledgement or resend whose handle is open but whose
cookie differs from the handle's cookie is stale. An acknowledgement or resend
is also stale when its handle is closed or its fragment's bitmap bit is
already set. The last case covers a duplicate acknowledgement and an index at
or above the fragment count, because the open set those bits. A stale event
changes no handle state and increments the stale event counter.

The cookie lets a handle be opened again while events of its earlier
operation can still arrive, for example the fragment sent events of an
operation lost to a double-bit error, as long as the new operation has another
cookie.

Protocol errors
~~~~~~~~~~~~~~~

The following transmit events are protocol errors. They change no handle
state and increment the protocol error counter.

* An open for a handle that is open.
* An open whose fragment count is 0 or above 64.
* A fragment sent for a handle that is closed.
* A fragment sent with the handle's cookie when the local count is already
  zero.

An open that is a protocol error is a rejected open. Its target and window
counts were already incremented at steering, so the bank sends back a
decrement of both, in the epochs that the open carried.

Order of events
~~~~~~~~~~~~~~~

Every bank applies its events one at a time in queue order. Events that the
steering logic takes at one clock edge and that fall in one bank are queued in
the order transmit, receive, retransmit. Events taken at different edges are
applied in the order in which they were taken. An update that follows another
update to the same handle sees the result of the first, however close they
are.

Handle state word
-----------------

The handle state macro holds one 64-bit word for each row: 57 data bits and a
7-bit SEC-DED check field.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - open
   * - 7:1
     - local count (fragments not yet sent)
   * - 14:8
     - remote count (fragments not yet acknowledged)
   * - 23:15
     - target
   * - 28:24
     - window
   * - 29
     - target epoch
   * - 30
     - window epoch
   * - 31
     - retransmitted
   * - 56:32
     - cookie
   * - 62:57
     - Hamming check bits c0 to c5
   * - 63
     - overall parity

The code is an extended Hamming code. The 57 data bits take, in order, the
positions 1 to 63 of a 63-bit codeword that are not powers of two. Check bit
``c[k]`` is the XOR of the data bits whose position has bit ``k`` set. The
overall parity bit is the XOR of all 63 other bits. On a read the syndrome and
the overall parity are recomputed.

.. list-table::
   :header-rows: 1

   * - Syndrome
     - Overall parity
     - Outcome
   * - zero
     - even
     - no error
   * - non-zero
     - odd
     - single-bit error at the position that the syndrome gives, corrected
   * - zero
     - odd
     - single-bit error in the parity bit, corrected
   * - non-zero
     - even
     - double-bit error

The all-zero word is a valid
closed handle, so the row clear writes zeros.

A corrected word is used for the update and written back with it, and the
ECC corrected counter is incremented.

Handle flags
~~~~~~~~~~~~

Each bank keeps two flip-flops for every row beside the state macro: target
held (local count above zero) and window held (remote count above zero). A
handle is open exactly when one of them is set, because it closes when both
counts reach zero. They are written with every update, so a double-bit error
in the word leaves them intact and tells what the word held. A double-bit
error increments the ECC uncorrected counter, and the rest follows from the
flags.

.. list-table::
   :header-rows: 1

   * - Flags
     - Event
     - Outcome
   * - both clear
     - open with a count of 1 to 64
     - applied as to a closed handle
   * - both clear
     - any other event
     - the outcome for a closed handle (protocol error or stale event), and a
       zero word is written
   * - either set
     - any
     - the event is dropped, the handle is closed (a zero word is written) and
       an error completion is emitted with window held and target held equal
       to the flags; an open is a rejected duplicate, counts as a protocol
       error and sends back its own decrements; the handle is recorded in the
       sticky ECC status register if it is empty

The lost operation keeps one count of its window when window held is set,
and one count of its target when target held is set, and nothing will lower
them because the target and window fields cannot be trusted. Software knows
them from its own open and releases exactly those counts (see Release after a
double-bit error). An error completion is emitted only for an operation that
was open, so it always names the operation that software has open on that
handle.

Without the flags a double-bit error on a closed handle's word drops an open
whose counts were already raised, and software cannot tell a lost operation
whose target count was already lowered from one whose count is still held.
The flush protocol model finds both (Pambiche-ACT protocol models, Findings).

The ack bitmap word has no code.

Error injection
~~~~~~~~~~~~~~~

The ``ECC_INJECT`` register arms an injection for one handle with a 7-bit
mask. The next write-back of that handle's state word, whatever event causes
it, XORs the mask into bits [63:57], and the injection is then disarmed. One
mask bit gives a correctable error on the next read of the handle, and two
give a double-bit error. A second ``ECC_INJECT`` command before the injection
has happened replaces it.

Flush counts and epochs
-----------------------

Each target and each window has a current epoch bit and one outstanding count
for each epoch. The counts are incremented only by the steering logic, when it
takes an open, in the epoch that it attaches to the open. They are decremented
by local completions (targets), remote completions (windows) and rejected
opens (both), in the epoch that the operation carried.

A flush request names a target (flush-local) or a window (flush), and carries
a 6-bit tag. When the steering logic takes it, it toggles the object's epoch
bit at the same clock edge. Every open accepted at the pins at or before the
flush's own edge counts in the old epoch and every later one in the new epoch.
The flush is answered when the old epoch's count is zero, which can be at
once, so it waits exactly for the operations opened before it. The one
exception is an open of the object accepted after the flush while an earlier
flush of the same object is still pending. That open counts in the epoch
between the two flushes, so the later flush also waits for it.

Window counts are registers and are checked directly. Target counts live in
the two target macros, so the check of a target flush is a read-modify-write
in the target's fold pipeline, queued behind every increment taken before it.
Decrements may reach the fold pipeline before the matching increment. Counts
are modulo 2^16 and are only compared with zero after the check has been
applied, so a transient negative count has no effect.

Flush requests enter a two-entry request buffer. The head request is taken
when the pending table has room, its object has no flush pending, its fold has
room for the check, and every open accepted at the pins at or before the
request's own edge was steered at an earlier edge. The last rule keeps the order of the pins
although an open can wait in its input register (for queue credit, fold room,
or an earlier event of its handle on another stream). A request that cannot be
taken holds the requests behind it, and the stream stalls when the buffer is
full. An open accepted after a request can be steered while the request still
waits in the buffer. The steering logic then reads the open's epoch as the
request will leave it, so the open counts in the new epoch although the
toggle has not happened yet. This is not done while the object has a flush in
the pending table, because the epoch after the waiting request is still
counted by that flush, and the open then counts before the waiting request.
Responses carry the tag and a status and can leave in any order.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - every operation opened before the flush has completed (locally for a target, remotely for a window)
   * - 1
     - released by software after an ECC double-bit error
   * - 2
     - malformed request (window index above 31); no epoch is toggled

Release after a double-bit error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation lost to a double-bit error keeps one count of its window when
its error completion has window held set, and one count of its target when it
has target held set, and nothing else will lower them. A write to
``FLUSH_RELEASE`` names an object and applies to the oldest flush of that
object that has been accepted and not yet answered, whether it is pending or
still waits in the request buffer. It decrements the count of that flush's
old epoch by one and marks the flush as released, and the flush is then
answered with status 1 when the count reaches zero, which is at once if the
lost operation was the last. A release for an object with no such flush has
no effect. Any number of releases can wait for one flush, in the request
buffer or in the pending table until the target's fold queue takes them.

Nothing bounds how many lost operations software leaves unreleased, so the
block counts them, with one figure for window counts and one for target
counts. An error completion with window held set raises the first at the
``clk`` edge after it is accepted at the completion port, and one with target
held set raises the second, so software can keep the same figures. A release that finds a flush of
its object lowers the figure of its kind at once, unless it is zero, while the
release may still wait to reach the count. While either figure is 2,048 or more, the steering logic
takes no open, and the transmit stream stalls behind the open at its head. No
window count then reaches 2^12 and no target count 2^16, so a flush is never
answered while a count that it waits for is above zero. Flush requests are
still accepted while opens are held, and releases to a flush that waits
behind the held open lower the figure, so the hold ends. Every flush accepted
after the held open waits for it in the request buffer, so software keeps
fewer than 2,048 lost operations of each kind unreleased (Pambiche-ACT
interface, Software rules).

A release is right only when the lost operation is counted in that flush's
old epoch. Software issues exactly one release for each lost operation and
each object that the operation holds, when all of the following are true:

* the error completion has the held flag for that object set (target held for
  the operation's target, window held for its window);
* a flush of the object has been accepted and its response has not yet been
  accepted, and it is the only flush of the object outstanding;
* the open of the lost operation was accepted at the pins at or before the
  edge at which that flush was accepted.

The release can be written at any time while the flush is outstanding, before
or after the other operations opened before it have completed. A lost
operation opened after the flush is released for a later flush of the object.
If a second flush of an object is accepted while the first is outstanding, an
open accepted after the second can count before it, and a lost operation
opened then has no known epoch. Software that may have to release therefore
waits for a flush's response before it flushes the same object again. A release that breaks these rules leaves one epoch's count and the
figure of its kind one too low, which
answers a later flush of the object early.

Completions
-----------

A completion event carries the handle, the cookie, the target, the
retransmitted flag and the error flag. An error completion (double-bit error)
carries the handle, the error flag and the window held and target held flags,
and zeros in the other fields.

Each bank places what it produces (completion events and count decrements)
in an output queue of four entries, bypassed when empty. A bank issues an event
from its queue only while the output queue has room for every event between
issue and write-back. The partition merges its two banks round-robin into one
retire record a cycle, and the top merges the four partitions round-robin into
the completion port. The top keeps a retire queue of eight records for each
partition, and the partition sends a record only against a credit of that
queue.

Pipeline and latency
--------------------

Latency is counted from the rising edge at which an event is accepted at its
pin to the rising edge at which its completion is accepted at the north pins,
with empty queues and ``cpl_ready`` high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
   * - 0
     - input register at the south pins
     - top
   * - 1
     - steering and credit check, lane register that drives the spine
     - top
   * - 2
     - lane register at the partition boundary
     - partition
   * - 3
     - queue write
     - partition
   * - 4
     - macro samples the read address from the queue head
     - partition
   * - 5
     - read data register, with no logic after the macro
     - partition
   * - 6
     - update register: ECC decode, forward, merge, decrement, zero detect
     - partition
   * - 7
     - write-back to the macros, retire register at the partition boundary
     - partition
   * - 8
     - retire arrival register at the north end of the spine
     - top
   * - 9
     - completion merge and output register at the north pins
     - top

The completion launched at edge 9 is accepted at edge 10, so the idle latency
is 10 cycles, equal to the limit of 10. The arrival register takes the cycle
that the plan held for the spine, because a partition's retire register could
not reach the retire queues, their bypass and the completion merge in one
cycle (Pambiche-ACT run records, Top routing).

Bank update loop
~~~~~~~~~~~~~~~~

The update register closes the loop in one cycle. A macro write samples its
data at the edge after the update register is loaded, so an event that reads
a row within three cycles of an update to the same row sees stale or undefined
read data. The forwarding network keeps the last three updates (the update
register and two write-back registers behind it) with their rows, and an
event whose row matches takes the newest matching state in place of the read
data. The third covers a read and a write of one row at one edge, whose read
data the macro does not define. ECC decode sits before the forwarding mux and
ECC encode after the update register, so neither is in the loop. The pipeline
never holds. A bank issues an event only when its output queue has room for
every event between issue and write-back, so an event in flight always has a
place to retire, and the read, update and forwarding registers never need to
hold together. Bubbles pass through the forwarding registers like events.

The fold pipeline at the top has the same structure and the same forwarding
depth.

Credits and back-pressure
-------------------------

The top keeps a credit count for each of the eight event queues, starting at
``EVENT_QUEUE_DEPTH``. Steering sends an event only against a credit, and each
bank returns one credit for each event that it issues. The credits of one
queue go to the streams in the fixed order ``tx_``, ``rx_``, ``rt_``. Each
stream's input register holds two events, and the stream is held (ready low)
while both are full, so it takes one event more after its head event finds no
credit in its queue. A bank that cannot retire returns no credits, so
back-pressure at ``cpl_ready`` reaches the streams without loss.

The steering logic also keeps a credit count for the increment lane of each
target macro's fold queue, starting at the lane depth of 8. Taking an open
spends a credit of its target's macro, and the fold queue returns one, through
a register, for each increment that leaves the lane. The transmit stream is
held while the open at its head has no such credit. Steering therefore decides
on registers at the spine's south end only, and the fold queue takes every
increment without a room check.

Each partition sends a retire record only against a credit of its top-level
retire queue (8 records), which is returned, through a register, when the
record leaves the queue or its bypass. The arrival register in front of the
queue holds no record across a cycle, so the credits still bound the records
in the queue.

Clocks, resets and modes
------------------------

``core_clk`` drives every register. ``axi_clk`` is ``core_clk`` divided by
two by a clock gate that a toggle register enables on alternate cycles. The
``axi_phase`` output is the toggle register, so a rising edge of ``core_clk``
at which ``axi_phase`` was 1 is also a rising edge of ``axi_clk``. In shift
mode ``scan_mode`` holds the gate open.

Both resets are active low and synchronous. ``rst_n`` resets the core domain
and ``axi_rst_n`` the AXI4-Lite interface and its own registers. The toggle
register is reset only while both are asserted, and the gate is held open
while it is, so the AXI logic sees clock edges during its own reset. A reset of
one domain alone leaves ``axi_clk`` and ``axi_phase`` running.

A core reset clears every handle: each bank writes zeros to both macros, one
row a cycle, for 128 cycles. The event streams and the flush request stream
stay not ready until the clear is done, which ``STATUS.init_done`` shows. The
flush and target counts and the epoch bits are cleared by the same reset. An
AXI reset clears only the AXI4-Lite interface and the registers that it holds
(``ECC_INJECT`` and ``FLUSH_RELEASE`` commands not yet passed on). Counters,
status and BIST results are core-domain state and survive it.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``axi_clk``
     - Case analysis
   * - ``func``
     - 1.176 ns
     - 2.352 ns
     - ``scan_en``, ``scan_mode``, ``bist_mode`` at 0
   * - ``shift``
     - 10 ns
     - not divided
     - ``scan_en``, ``scan_mode`` at 1
   * - ``mbist``
     - 1.176 ns
     - 2.352 ns
     - ``bist_mode`` at 1, ``scan_en``, ``scan_mode`` at 0

Memories and BIST
-----------------

.. list-table::
   :header-rows: 1

   * - Macro instances
     - Level
     - Use
     - BIST index
   * - ``u_bank0_state``, ``u_bank0_acks``, ``u_bank1_state``, ``u_bank1_acks``
     - each partition
     - handle state and ack bitmaps
     - 4 x partition + 0 to 3, in the order listed
   * - ``u_target_lo``, ``u_target_hi``
     - top
     - targets 0 to 255 and 256 to 511
     - 16, 17

Each macro is a 1R1W 128 x 64 register file with separate read and write
clocks, both taken from ``core_clk``. A read that samples the row being written
at the same edge returns undefined data. Each macro sits behind a collar that
puts one 2:1 mux on every macro input, selected by ``bist_mode``, and nothing
on the read data.

The register file's Liberty charges both clock pins at every edge, whatever
its enables are, so each clock pin is driven through a clock gate of its own in
the register file wrapper. The read gate is enabled by the macro's read enable
and the write gate by its write enable, both taken after the collar's mux, so
each port is clocked exactly at the edges at which it reads or writes. The read
data holds between reads, as it does on an ungated macro, so the gates change
no value that the logic sees. Both gates are also held open while ``bist_mode``
is 1 and from a core reset until the bank's or fold's row clear is done, so a
BIST pass and the clear run the macro on every edge. ``scan_en`` holds them
open in shift mode through the gate's test enable. The gates are the kit's
integrated clock gate, whose enable latch is transparent while the clock is
low, so an enable must settle within the cycle before the edge that it
gates, as a register input does.

Five BIST controllers (one in each partition and one at the top) run March C-
on their macros one after another: w0 up, r0w1 up, r1w0 up, r0w1 down, r1w0
down, r0 either way, with the data backgrounds all zeros and all ones. A
controller starts at a rising edge of ``bist_start`` while ``bist_mode`` is 1,
so ``bist_start`` must be low when ``bist_mode`` rises. The top registers
``bist_start`` once before it reaches the controllers, so a pass starts one
cycle after the edge at which the rise is sampled. It
records a fail bit for each macro, and its done bit rises when every macro has
been tested. ``bist_done`` is the AND and ``bist_fail`` the OR over the
controllers. A BIST pass leaves the macros' contents undefined, so a core reset
must follow before functional use. From the second clock edge after
``bist_mode`` rises until it falls, no event or flush request is accepted.
Software raises ``bist_mode`` only with the streams idle.

Scan
----

Every flip-flop is a scan flip-flop with a synchronous reset. Chains hold at
most 400 flip-flops and stay inside one level. Each partition has
``TRACKER_SCAN_CHAINS`` chains and the top ``TOP_SCAN_CHAINS``. Every chain
has its own ``scan_in`` and ``scan_out`` bit at the top's west edge. The RTL
declares the scan ports, with the outputs tied low, and chains are stitched on
the placed database.

Reset test plan
---------------

Each reset is tested alone in the ``reset`` run of the testbench
(``+test=reset``), which also releases both resets at one edge. For each
reset the run applies it in mid-traffic, checks the state that it leaves, and
offers an access in the first cycle after it ends. At every edge of every run
the testbench also checks that the event and flush ports are not ready and
``cpl_valid`` and ``flrsp_valid`` are low during a core reset, that the
AXI4-Lite ready and valid outputs are low during an AXI reset, and that
``axi_phase`` alternates unless both resets are asserted. Completions, flush
responses and counters are compared with the testbench's reference model.

.. list-table::
   :header-rows: 1

   * - Reset
     - Case
     - What is checked
     - Bench run
   * - ``rst_n`` alone
     - applied in mid-traffic
     - The reset is asserted during a burst of 40 operations, while opens and
       acknowledgements are being taken and a flush of a window waits for one
       of them. A protocol error and a stale event have been counted before
       it. Nothing in flight is delivered after the reset, and the flush is
       never answered. A second core reset is asserted while a completion
       waits at ``cpl_ready``.
     - ``reset``
   * - ``rst_n`` alone
     - state after the reset
     - ``STATUS``, ``PROTO_ERR_COUNT``, ``STALE_COUNT`` and ``ECC_STATUS``
       read zero during the reset, and a command gets ``SLVERR``. After the
       clear, an acknowledgement and a resend for handles opened before the
       reset are stale, and a flush-local of the target of such a handle is
       answered without waiting. The ``ECC_INJECT`` fields written before the
       reset are kept, so a command that writes only the arm byte injects a
       single-bit error into the handle that they name, which
       ``ECC_CORR_COUNT`` shows.
     - ``reset``
   * - ``rst_n`` alone
     - access in the first cycle after the release
     - An open, an acknowledgement, a resend, a flush-local and a read of
       ``STATUS`` are offered from the release. The read is taken at the first
       ``axi_clk`` edge and returns zero, and commands get ``SLVERR`` during
       the clear. The event and flush ports stay not ready for the whole
       clear, rise together within the limit of the interface specification
       (Pambiche-ACT interface, Clocks and resets), and take the four waiting
       requests at the edge at which they rise.
     - ``reset``
   * - ``axi_rst_n`` alone
     - applied in mid-traffic
     - The reset is asserted during a burst of 60 operations. A read of
       ``PROTO_ERR_COUNT`` and a write that clears ``STALE_COUNT`` are offered
       from the edge at which the reset is first sampled. The event path runs
       on, and every completion arrives.
     - ``reset``
   * - ``axi_rst_n`` alone
     - state after the reset
     - ``PROTO_ERR_COUNT`` keeps the protocol errors counted before the reset,
       the write offered during the reset has no effect, and every counter and
       ``STATUS`` match the model. The handle field of ``ECC_INJECT`` is
       cleared, so a command that writes only the mask and arm bytes injects
       into handle 0.
     - ``reset``
   * - ``axi_rst_n`` alone
     - access in the first cycle after the release
     - The held read and an ``ECC_INJECT`` command are offered from the
       release. Neither is taken at the first ``axi_clk`` edge at which
       ``axi_rst_n`` is sampled high, and both are taken at the second. The
       read returns the count, and the write gets ``OKAY``.
     - ``reset``

Some cases are not tested. No event or flush request is offered at the edge
at which ``rst_n`` is first sampled low, because the testbench lowers every
valid at that edge. No AXI4-Lite response is outstanding when ``axi_rst_n``
is asserted, and no command has had its write response issued just before
it. The ``FLUSH_RELEASE`` fields are not checked across either reset, nor the
``ECC_INJECT`` mask field across an AXI reset.

Size
----

The requirements estimate about 24,000 cells for each partition and 15,000 at
the top. The planned sizes below are the flow's own synthesis (hierarchy kept,
the platform's ABC script that maps for delay, LVT, no scan), because a generic
mapping counted about a third fewer cells (Pambiche-ACT run records, Event
queue depth). The event queue depth is the only sizing parameter, and 8 is the
allowed depth whose count comes nearest the estimate. The top's own logic has
no sizing parameter, so its planned size is its synthesized count, about
43,000 cells. The limits of the sign-off configurations hold 48,000 cells for
the partition and 43,000 for the top, and sign-off bounds each synthesized
netlist at 1.5 times that figure (72,000 and 64,500 cells).

.. list-table::
   :header-rows: 1

   * - Level and module
     - Cells
     - Flip-flops
   * - ``act_tracker``, whole partition
     - 25,046
     - 3,572
   * - event queue of each bank (8 entries of 59 bits, three write ports)
     - 5,074
     - 476
   * - rest of each bank (update pipeline, forwarding, output queue, encode, row clear)
     - 6,014 to 6,022
     - 1,173
   * - ECC decode of each bank
     - 545
     - 0
   * - lanes, retire merge, BIST controller, collars
     - 1,764
     - 274
   * - ``act_top`` without its partitions
     - 43,913
     - 6,252
   * - retire arrival registers, queues, merge and decrement dispatch
     - 11,769
     - 2,259
   * - window counts (64 counts with six update inputs each)
     - 9,515
     - 746
   * - flush intake, epoch bits, pending table, responses
     - 8,530
     - 796
   * - two folds with their queues
     - 8,402
     - 1,484
   * - ingress (input registers, steering, credits, lane registers)
     - 2,829
     - 492
   * - AXI4-Lite slave and registers
     - 2,009
     - 291
   * - clock divider, BIST controller, collars and glue
     - 855
     - 184

The partition counts are from commit ``4aade8f`` and the top's from commit
``1859333``. Four partitions and the top make about 144,000 synthesized cells,
against the requirements' estimate of 111,000 as placed.

Floorplan and clocking
----------------------

The partition outline is 103.680 x 86.400 um (8,958.0 um2), set by 54%
utilization of standard cells, taps and the four macros over the core, with
room for the clock tree, hold buffers, repair and spare cells that the
partition's runs added after placement (5.4% of the placed cell area, measured
at global routing). Release 1.1 was 105.408 x 86.400 um, with room for 6.6%. The macros stand in
two columns with their pins facing the partition's west pin edge, and the
outline is a multiple of the site and track pitches so that the mirrored copies
stay on the top's grid. The top die is 233.280 x 243.810 um (56,876.0 um2), 236.736 x 243.810 um in
release 1.1: two
partitions on each side of a 24.192 um spine, 8.64 um channels between the
partitions of a column, the east column 44.352 um above the south edge, a 60 um
north strip for the target macros and their fold logic, and the 20 x 30 um
keep-out 15 um east of the spine's centreline. The epoch bits have no
placement region and are placed by their connections. Both outlines are within
the outlines locked at the first RTL freeze (10,839.1 um2 and 66,321.2 um2).
The derivation of each figure, the port budgets of the partition and the power
grid are in the integration notes (Pambiche-ACT integration notes, Outlines).

``core_clk`` enters at the south end of the spine, where the top's clock root
sits, and feeds the four partitions, the spine registers and the north strip.
``axi_clk`` is generated by the clock gate in ``act_clock_div``
and clocks only the AXI4-Lite slave. Each register file is clocked through its
own two gates, which sit on a branch of their own whose tap is chosen to bring
the register file's clock pins 40 ps ahead of the mean arrival at the level's
flip-flops at SS, so that the registers that write the register file need no
hold buffers. In the partition of release 1.2 the pins came 12 to 43 ps ahead
at the clock tree stage, bank 1's column, farthest from the root, the least. Every crossing between the two is a
synchronous path timed in one ``core_clk`` cycle.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Level
     - Contents
   * - ``act_top``
     - top
     - integration of the units below
   * - ``act_ingress``
     - top
     - south input registers, steering, epochs read, queue and fold increment credits, lane registers
   * - ``act_flush``
     - top
     - flush request intake, epoch bits, window counts, pending table, responses, release
   * - ``act_fold``
     - top
     - fold queue and read-modify-write pipeline of one target macro
   * - ``act_retire``
     - top
     - retire arrival registers, retire queues and credits, completion merge and skid buffer, decrement dispatch
   * - ``act_axi_regs``
     - top
     - AXI4-Lite slave, registers, counters
   * - ``act_clock_div``
     - top
     - ``axi_clk`` toggle register and clock gate, ``axi_phase``
   * - ``act_tracker``
     - partition
     - lane registers, two banks, retire merge, credit returns, BIST controller
   * - ``act_bank``
     - partition
     - event queue, update pipeline, forwarding, output queue, row clear
   * - ``act_event_queue``
     - partition
     - queue with three writes and one read a cycle
   * - ``act_ecc_encode``, ``act_ecc_decode``
     - partition
     - SEC-DED
   * - ``act_mbist``
     - both
     - March C- controller
   * - ``act_mem_collar``
     - both
     - BIST muxes and the SRAM wrapper
   * - ``act_sram_128x64``
     - both
     - wrapper of ``fakeregfile_128x64`` and its read and write clock gates
   * - ``act_clock_gate``
     - both
     - wrapper of the kit's integrated clock gate
   * - ``act_fifo``
     - both
     - small synchronous FIFO

RTL freeze
----------

The RTL is frozen at commit ``9e30464``. The first freeze, at ``c0e0e25``,
followed the first routed runs and the review of the close order, stale
fragment sent events and the release condition. The second followed the first
full pass: the event queue depth chosen on the flow's own count, the queue
storage coded so that the equivalence check pairs its registers, fold
increment credits and the flush take that reads only registers, the retire
arrival register, and the deeper increment lane (Design review, DR-15 to
DR-21). It was declared at ``1859333`` and moved to ``9e30464``, where the
small FIFOs keep their entries as one packed array, because the partition's
RTL comparison paired the output queues' inferred memory by name with its bits
in another order. A later change to ``rtl/`` must name, in its commit message, the
report, review item or failing test that requires it. One such change followed:
at ``d363767`` the top registers ``bist_start``, because flat timing of top run
8 (``make checks``) missed setup by 25.5 ps in mbist mode at SS on the path from
that port into the partitions' BIST controllers.

Release 1.2 freezes the RTL again at ``72ad410``. Its one change gates each
register file's read and write clock with the port's own enable (Memories
and BIST), because sign-off's power group on release 1.1 puts 26.0 of
the partition's 33.1 mW in the register files, whose clock pins are charged at
every edge. It touches the register file wrapper, the collar, and the collars'
connections in ``act_tracker`` and ``act_top``, and was reviewed before it was
written (Design review, DR-22 to DR-29). The released testbench, coverage and
mutants pass on it at both levels.
