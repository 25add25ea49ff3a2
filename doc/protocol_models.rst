Pambiche-ACT protocol models
============================

Two Murphi models check the ordering rules of the tracker. The flush protocol
model follows every message between the engines, the steering logic, the
banks, the retire path, the fold queue and the flush logic, and treats a
message that its receiver does not expect as an error. The bank pipeline model
follows one bank cycle by cycle from its event queue to the completion merge.
Both are checked with rumur. ``make model`` generates, compiles and runs every
configuration in the results table and compares each outcome with the one
expected, so a run that must fail is a pass only when it fails with the
expected message. It is not part of CI.

Flush protocol model
--------------------

The model (``model/flush_protocol.m``) holds one or two handles, each in its
own bank, one target and one window. Each rule is one atomic step of one unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Steps
   * - transmit engine
     - open (count 1 to ``FRAGMENTS``, cookie 0 or 1), rejected open (count out
       of range, or a duplicate with the other cookie while the first
       operation still has a fragment unacknowledged), fragment put on the
       wire, and its fragment sent event with the operation's cookie
   * - retransmit engine
     - fragment resent, which puts a second copy on the wire
   * - receive engine
     - any ack on the wire in any order, so duplicate and late acks occur
   * - steering
     - epochs read once, target increment queued to the fold, window count
       raised and lane written, or for a flush, epoch toggled and check queued
   * - bank
     - applies the head event to the handle word as the specification gives,
       with the handle flags on a double-bit error
   * - retire
     - window decrement applied, target decrement sent to the fold, completion
       passed to software
   * - fold
     - increments, checks and releases in steering order, and decrements in
       any order against them
   * - flush logic
     - fold reports handled as armed or answered, window counts checked at
       every step, releases applied once their flush is taken
   * - software
     - flush requests, double-bit errors at any time, and the release of a
       lost operation opened before the outstanding flush of its object

An open and a flush taken at one edge are the open step followed by the flush
step, so the open counts in the old epoch. An open steered while a flush
request of its object waits in the request buffer takes the epoch that the
flush will leave. A release written while its flush still waits is held, and
is applied when the flush is taken, a target release through the fold behind
the check.

In the one-handle runs a fragment sent event reaches the bank at any later
step, so it can arrive after its ack, after an error completion, or after the
handle has been opened again with the other cookie. The two-handle runs put
each fragment sent event into the bank queue with its fragment, ahead of its
ack, to stay within five minutes.

The checker keeps, for each handle, whether its operation is still
outstanding locally and remotely and how many of its fragment sent events the
bank has applied. It marks the operations that are open, or lost and not yet
released, when a flush request is accepted. The model checks the following,
and a step that breaks one stops the run with its trace.

* A flush-local is never answered while an operation opened before its
  request is not locally complete, and a flush never while one is not
  remotely complete. Operations lost to a double-bit error are exempt.
* Exactly one completion reaches software for each operation it opened, with
  its cookie, after every fragment was acknowledged and every fragment sent
  event of the operation was applied. An error completion comes only for an
  operation that software has open.
* An open from software never finds its handle open. A fragment sent event
  of the operation that software has open is never taken as stale and never
  finds the handle closed or its local count at zero, and a fragment sent
  event of any other operation is never applied.
* A window count never goes below zero or above its limit, and the fold
  reports a check only for a flush that asked for it, once.
* When every operation is closed and every queue is empty, the target and
  window counts equal the releases that software still owes for lost
  operations.
* Every flush is answered and every operation completes. Every budget is
  finite and every step consumes something, so the state graph has no cycle,
  and a flush that can never be answered ends in a state with no enabled step
  that is not settled. The runs use rumur's deadlock detection for this, in
  place of its liveness check.

Sizes
~~~~~

Every run has two flush requests, one rejected open, a bank queue and a
retire queue of one entry, a fold queue of two, target counts modulo 8,
window counts up to 7 and two cookie values. The rest is set for each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Handles, fragments
     - Resends
     - Opens
     - Double-bit errors
     - Fragment sent events
     - Rule changed
   * - ``flush_two_handles_no_ded``
     - 2, 1
     - 0
     - 3
     - 0
     - with the fragment
     - none
   * - ``flush_one_handle_no_ded``
     - 1, 2
     - 1
     - 3
     - 0
     - late
     - none
   * - ``flush_two_handles``
     - 2, 1
     - 0
     - 3
     - 1
     - with the fragment
     - none
   * - ``flush_one_handle``
     - 1, 2
     - 1
     - 2
     - 1
     - late
     - none
   * - ``flush_epoch_at_bank``
     - 1, 1
     - 0
     - 3
     - 0
     - late
     - the bank records the epochs current when it applies the open
   * - ``flush_two_handles_no_flags``
     - 2, 1
     - 0
     - 3
     - 1
     - with the fragment
     - no handle flags (``HANDLE_FLAGS`` = 0)
   * - ``flush_close_on_remote``
     - 1, 2
     - 1
     - 3
     - 0
     - late
     - the handle closes when the remote count reaches zero
       (``CLOSE_ON_BOTH`` = 0)
   * - ``flush_sent_without_cookie``
     - 1, 2
     - 1
     - 3
     - 1
     - late
     - fragment sent applied without a cookie check (``SENT_COOKIE`` = 0)
   * - ``flush_waiting_old_epoch``
     - 2, 1
     - 0
     - 3
     - 1
     - with the fragment
     - an open steered while a flush of its object waits takes the current
       epoch (``WAITING_FLUSH_EPOCH`` = 0)

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Collisions between two handles are checked with one fragment, without
  resends and with every fragment sent event ahead of its ack. An ack before
  its fragment sent event, and a late fragment sent event after a reopen, are
  checked only on one handle.
* ``flush_one_handle`` has two opens, where every other run has three.
* Merging of updates to one word in the fold queue is left out, since a check
  cannot meet a later increment of its own count (the epoch toggles with the
  check, and a later open counts in the new epoch).
* The credit loops appear only as guards on room.
* The request buffer holds one request, and software does not request a flush
  of an object while a flush of it is outstanding. The pending table of eight
  flushes, a second flush of one object, and an open steered while its object
  has one flush pending and another waiting (which the specification counts
  before the waiting one) therefore never occur. Malformed requests and
  back-pressure on the completion and flush response ports are left out.
* An open is steered at the step at which it is accepted, so an open that
  waits in the transmit input register while a later flush request arrives is
  not modelled. The specification's rule that a request is taken only after
  every open accepted at or before its edge has been steered covers it
  (Pambiche-ACT specification, Flush counts and epochs).
* The stale event and protocol error counters are not modelled. A fragment
  sent with the handle's cookie at a local count of zero comes only from a
  faulty engine and does not occur.
* Single-bit correction, the timing of error injection and resets are left
  out.
* A duplicate open is issued only while the first operation is open, not
  lost, and its word has no double-bit error waiting to be found, because
  after the loss the duplicate would be applied as a new operation that the
  checker does not track. An error that strikes after the duplicate has been
  steered is still modelled.

Software rules that the model assumes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model relies on the software rules of the interface (Pambiche-ACT
interface, Software rules). Software opens a handle with a cookie only when
no ack and no fragment sent event of an earlier use of that cookie is still on
its way. It takes an error completion as the loss of the operation it has
open on that handle, and releases the target and the window of that
operation as the held flags say, under the conditions of the specification
(Pambiche-ACT specification, Release after a double-bit error).

To bound the state space the model narrows these rules. Software opens a
handle again only after it has released the operation lost on it, and keeps
one flush request waiting at a time. The model does not order flush responses
against completion events, which the interface leaves free.

Bank pipeline model
-------------------

The model (``model/bank_pipeline.m``) has one bank with two rows, and each rule
is one clock edge. The handle state is cut to its open bit, so an open sets
it, an ack clears it, a rejected open and a closing ack each leave one output
record, and every forwarding error shows as a wrong open bit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Model
   * - event queue
     - 2 entries, at most one write an edge, no write when full
   * - issue
     - macro samples the head's row when the output queue has room for every
       event between issue and write-back
   * - macro output
     - row read before the edge's write, or a free choice of value when the
       macro writes the same row at that edge
   * - read data register
     - macro output, no logic
   * - update register
     - newest matching state from the update register and the write-back
       registers, else the read data
   * - write-back registers
     - ``FORWARD_DEPTH`` - 1 of them, and the macro write takes the update
       register
   * - output queue
     - 4 entries, bypassed into the retire register when empty
   * - merge
     - round-robin with the other bank, whose records come freely
   * - consumer
     - takes the retire register on any edge that it chooses

Issue is allowed when the output queue's occupancy plus the valid events in
the macro output stage, the read data register and the update register is
below the depth. A pop at the same edge is not credited. With four entries a
bank still issues every cycle while its output queue is empty.
``bank_pipeline`` runs the specified forwarding depth of three
(``FORWARD_DEPTH`` = 3), and ``bank_pipeline_depth2`` a depth of two, which
must fail.

The model checks that the state each event finds in the update stage equals a
reference copy updated in order, that records reach the consumer in order
with none lost or repeated (a sequence tag modulo 2), that the output queue
never overflows, and that from every state the bank can drain (rumur
liveness).

The model leaves out the counts, the cookie and fragment sent events, and
with them the rule that a handle closes when both counts are zero. It relies
on every event leaving at most one output record, which holds because the
completion and the decrement of the event that closes a handle leave in one
record (Pambiche-ACT specification, Operation life cycle). It also leaves
out the three-lane queue write, ECC, the handle flags, the row clear, and the
ack bitmap macro, which is addressed like the state macro and has the same
hazard. The fold pipeline at the top has the same
structure and is not modelled apart.

Results
-------

The figures below are from ``make model MODEL_THREADS=3`` at commit 8e19738,
with rumur 2025.02.02 on three threads, C compiled with
``cc -O2 -mcx16 -pthread``, and a limit of 300 s a run. The models are those
of commit 9ed6515. ``make model`` took 9 min 27 s in all, and the time in
the table is the checker's own, without generation and compilation. A run
that fails stops at its first error, so its state count and its trace depend
on how the threads share the search, and change from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Outcome
   * - ``bank_pipeline``
     - 1,038,656
     - 25,876,480
     - 159
     - pass
   * - ``bank_pipeline_depth2``
     - 20,892
     - 97,260
     - 1
     - fails as expected
   * - ``flush_two_handles_no_ded``
     - 2,971,668
     - 13,318,067
     - 17
     - pass
   * - ``flush_one_handle_no_ded``
     - 4,997,922
     - 19,466,974
     - 18
     - pass
   * - ``flush_two_handles``
     - 28,074,821
     - 135,026,423
     - 174
     - pass
   * - ``flush_one_handle``
     - 29,553,471
     - 119,027,614
     - 109
     - pass
   * - ``flush_epoch_at_bank``
     - 15,955
     - 45,838
     - 0
     - fails as expected
   * - ``flush_two_handles_no_flags``
     - 3,539
     - 7,886
     - 0
     - fails as expected
   * - ``flush_close_on_remote``
     - 3,576
     - 8,103
     - 0
     - fails as expected
   * - ``flush_sent_without_cookie``
     - 113,516
     - 295,102
     - 0
     - fails as expected
   * - ``flush_waiting_old_epoch``
     - 3,923,064
     - 14,854,636
     - 19
     - fails as expected

The expected failures end with these messages.

.. list-table::
   :header-rows: 1

   * - Run
     - Message
   * - ``bank_pipeline_depth2``
     - event sees a state that sequential application does not give
   * - ``flush_epoch_at_bank``
     - deadlock
   * - ``flush_two_handles_no_flags``
     - invariant "counts return to zero" failed
   * - ``flush_close_on_remote``
     - completion before every fragment sent was applied
   * - ``flush_sent_without_cookie``
     - fragment sent of another operation is applied
   * - ``flush_waiting_old_epoch``
     - deadlock

Findings
--------

Each counterexample below is restated at the pins as a scenario file in
``tests/cases``. The testbench and the reference model tests do not read
these files. Where a finding is also a design review item, the review names
the bench run that covers it (Pambiche-ACT design review).

Forwarding depth of two
~~~~~~~~~~~~~~~~~~~~~~~

With only the update register and one write-back register
(``bank_pipeline_depth2``), an event issued three edges after an earlier
event for the same row samples that row at the edge at which the macro writes
the earlier result, so its read data is undefined. When the event reaches the
update stage two edges later, the earlier result has already left the single
write-back register, and the event uses the undefined data. At the pins this
is two events for one handle accepted three cycles apart, with or without
events for other rows of the bank between them. The third forwarding stage of
the specification covers it, and the run at depth three passes. Scenario:
``model_bank_forward_depth.txt`` (distances 1, 2 and 3, apart and back to
back, each operation closed by its fragment sent events).

Epochs read at the bank
~~~~~~~~~~~~~~~~~~~~~~~

When the bank records the epochs current at the time it applies the open, in
place of those on the lane (``flush_epoch_at_bank``), an open steered before a
flush-local is counted in the old epoch but lowers the new one, and the flush
is never answered. The specification's rule prevents it. Scenario:
``model_flush_epoch_at_bank.txt``, with the flush on the edge after the open
and on the same edge.

Handle closed at the last acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a handle closes as soon as its remote count reaches zero
(``flush_close_on_remote``):

#. Handle H is opened with two fragments, and a flush-local of its target is
   taken.
#. Both fragments go on the wire, and their fragment sent events have not yet
   reached the bank.
#. Both acks are applied. The second closes H and emits its completion, with
   the window decrement and a target decrement.
#. The completion reaches software before either fragment sent event has
   been applied. When they arrive they find H closed and count as protocol
   errors, or, if H has been opened again, meet the next operation.

At the pins this happens when the transmit stream is held behind an event for
a stalled bank while the receive stream goes on. The specification now closes
the handle, and emits the completion, only when both counts are zero.
Scenario: ``model_close_on_remote.txt``, with the ack 30 cycles before its
fragment sent, a flush-local and a flush of its objects in between, and a
reopen after it.

Fragment sent without a cookie
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the bank applies a fragment sent event without comparing cookies
(``flush_sent_without_cookie``):

#. Handle H is opened with one fragment and cookie 0. The fragment goes on
   the wire and its ack is applied, so H stays open with a remote count of
   zero and waits for the fragment sent event.
#. The word of H has a double-bit error, which the next event for H finds. H
   closes with an error completion, target held set and window held clear.
#. Software releases the target at a flush-local and opens H again with
   cookie 1.
#. The fragment sent event of the lost operation arrives and is applied to
   the new operation, which loses its local count and lowers the target
   count before its own fragment has been sent.

Fragment sent now carries the cookie, and one whose cookie differs from the
handle's is stale. Scenario: ``model_sent_without_cookie.txt``.

Open counted before a waiting flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When an open steered while a flush of its object waits in the request buffer
takes the current epoch (``flush_waiting_old_epoch``):

#. A flush of window W is accepted and waits in the request buffer.
#. Handle H is opened on W. Steering reads W's epoch before the flush has
   toggled it, so the open counts before the flush, although it was accepted
   after it.
#. The word of H has a double-bit error, which a rejected open for H finds.
   H closes with an error completion, window held set.
#. Software owes that flush no release, because H was opened after it. The
   old epoch's count of W stays at one and the flush is never answered.

At the pins a request waits while the pending table is full or its fold has
no room for the check. The specification now gives such an open the epoch
that the waiting request will leave, so the open counts after the flush, as
its order at the pins says. Scenario: ``model_waiting_old_epoch.txt``, in
which eight flushes fill the pending table and the open on window 31 is lost
while a flush of window 31 waits.

Operations lost to a double-bit error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the specification had no handle flags, and earlier
versions of this model found three ways in which a double-bit error lost a
count that software could not release. ``flush_two_handles_no_flags`` keeps
that design and must fail. It stops at the first of them, the rejected open
below.

Rejected open lost to a double-bit error:

#. A flush-local of target T is taken.
#. An open with an out-of-range count for handle H is steered, and raises the
   counts of T and W.
#. The word of H, which is closed, has a double-bit error.
#. The bank reads H for the rejected open, drops it, closes H and emits an
   error completion, with no decrement.
#. Software has no operation open on H and releases nothing. The counts of T
   and W stay one too high, and every later flush of either waits for an
   operation that does not exist.

Scenario: ``model_flush_rejected_open_ded.txt``.

Error completion taken for the wrong operation, found with the count check
removed on two handles:

#. The closed word of H has a double-bit error, and a rejected open for H is
   dropped, which queues an error completion.
#. Software opens H again (operation O) before the error completion reaches
   it, and then takes O as lost.
#. The bank applies O's open to the cleared word, so O is live.
#. Software releases O at the next flushes, which takes both counts one below
   the truth.

Scenario: ``model_flush_error_attribution.txt``.

Lost operation already locally complete, found on one handle without
rejected opens:

#. Handle H is opened with one fragment on target T and window W, and its
   fragment sent event lowers the target count.
#. The word of H has a double-bit error, which the ack finds. The bank emits
   an error completion.
#. Software releases both T and W, as the first specification instructed,
   although T's count no longer holds the operation.
#. At the next flush-local of T with another operation outstanding, that
   release answers the flush before the other operation is locally complete.

Scenario: ``model_flush_lost_after_local.txt``.

Handle flags
~~~~~~~~~~~~

Each bank keeps two flip-flops for each row beside the state macro, target
held (local count above zero) and window held (remote count above zero),
written with every update and cleared by the row clear (2 x 128 per bank,
2,048 in all). A handle is open exactly when one of them is set. On a
double-bit error the bank uses them in place of the word's fields
(Pambiche-ACT specification, Handle flags).

* Both clear: no operation is lost. An open with a count of 1 to 64 is
  applied, since it writes every field, any other event has its outcome on a
  closed handle, and no error completion is emitted.
* Either set: the operation is lost. The event is dropped, the handle closes,
  and the error completion carries window held and target held in
  ``cpl_data`` bits 46 and 47. An open on this event is rejected with its own
  decrements.

Software releases the window when window held is set and the target when
target held is set. Because the window decrement now leaves at the last ack,
a handle can still be open with its window count already lowered, and window
held is then clear, as in the second step of the fragment sent finding
above. The model runs the flags by default (``HANDLE_FLAGS`` =
1), and the four runs of the specified rules pass.

Scenario files
--------------

Each line of a ``tests/cases/model_*.txt`` file is one event or one
expectation. An event line gives the edge at which it is accepted at its pin,
counted from the first line, then the stream (``tx``, ``rx``, ``rt``,
``flreq``, or ``axi write`` with a register name) and its fields as
``name=value``, in the field names of the interface specification. Fragment
sent lines carry the cookie. An ``expect`` line names an output (``cpl``,
``flrsp``), its fields, and ``not-before`` for the earliest edge at which it
may be accepted. ``expect count`` gives counter values at the end, and
``expect none`` an output that must not appear.
