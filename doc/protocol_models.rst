Pambiche-ACT protocol models
============================

Two Murphi models check the ordering rules of the tracker before the RTL is
written. The flush protocol model follows every message between the engines,
the steering logic, the banks, the retire path, the fold queue and the flush
logic, and treats a message that its receiver does not expect as an error.
The bank pipeline model follows one bank cycle by cycle from its event queue
to the completion merge. Both are checked with rumur, and ``make model``
generates, compiles and runs every configuration below (it is not part of CI).

Flush protocol model
--------------------

The model (``model/flush_protocol.m``) holds handles, each in its own bank,
one target and one window. Each rule is one atomic step of one unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Steps
   * - transmit engine
     - open (count 1 or 2, cookie 0 or 1), rejected open (count out of range, or
       a duplicate while the handle must still be open), fragment sent
   * - retransmit engine
     - fragment resent, which puts a second copy on the wire
   * - receive engine
     - any ack on the wire in any order, so duplicate and late acks occur
   * - steering
     - epochs read once, target increment queued to the fold, window count
       raised, lane written; a flush toggles the epoch and queues its check
   * - bank
     - applies the head event to the handle word as the specification gives,
       or drops it on a double-bit error
   * - retire
     - window decrement applied, target decrement sent to the fold, completion
       passed to software
   * - fold
     - increments, checks and releases in steering order; decrements in any
       order against them; target counts modulo 8
   * - flush logic
     - fold reports handled as armed or answered; window counts checked every cycle
   * - software
     - flush requests, error injection at any time, release of a lost
       operation opened before the pending flush

An open and a flush taken at one edge are the open step followed by the flush
step, which gives the rule that the open counts in the old epoch. The checker
keeps, for each handle, whether its operation is still outstanding locally and
remotely, and marks it when a flush is taken.

The model checks the following. A step that breaks one stops the run with its
trace.

* A flush-local is never answered while an operation opened before it is not
  locally complete, and a flush never while one is not remotely complete.
  Operations lost to a double-bit error are exempt.
* Exactly one completion reaches software for each operation it opened, with
  its cookie, after every fragment was acknowledged.
* The bank never sees a protocol error from well-behaved engines (an open that
  finds its handle open, a fragment sent with no local count), except a
  fragment sent for an operation already lost.
* A window count never goes below zero, and a check is reported only for a
  flush that asked for it.
* When every operation is closed and every queue is empty, the target and
  window counts equal the releases that software still owes for lost
  operations.
* Every flush can be answered. Every budget below is finite and every step
  consumes something, so the state graph has no cycle, and a flush that can
  never be answered ends in a state with no enabled step that is not settled.
  The run uses deadlock detection for this, in place of rumur's liveness check,
  which is too slow at ten million states.

Sizes and what is left out
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Constant
     - Two-handle runs
     - One-handle runs
   * - handles, fragments
     - 2, 1
     - 1, 2
   * - resends
     - 0
     - 1
   * - opens, flushes, rejected opens, double-bit errors
     - 3, 2, 1, 1
     - 3, 2, 1, 1
   * - bank queue, retire queue, fold queue
     - 1, 1, 2
     - 1, 1, 2

Two handles with two fragments each exceeded 70 million states without
finishing in five minutes, so the collisions between handles are checked with
one fragment and without resends, and resends and late acks after reuse with
one handle.

The model leaves out the following:

* merging of updates to one word in the fold queue, since a check cannot meet
  a later increment of its own count (the epoch toggles with the check, and a
  second flush of the object waits);
* the credit loops, which appear only as guards on room;
* the pending table of eight flushes, malformed requests, and back-pressure on
  the completion and flush response ports;
* an ack that reaches the tracker before its fragment-sent event;
* single-bit correction, the timing of error injection, and resets;
* a duplicate open on a handle whose word has a double-bit error.

Software rules that the model assumes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has to assume three rules that the interface specification does not
yet state.

* A cookie is reused on a handle only when no ack or resend carrying it can
  still arrive. Without this rule a late ack of an earlier operation with the
  same cookie is applied to the new one.
* Software takes an error completion as the loss of the operation it has open
  on that handle, and keeps the handle out of use until that operation has
  been released.
* A flush response can leave before the completion event of an operation that
  the flush covered, because the window decrement is applied when the record
  leaves the retire queue while the completion may still wait at
  ``cpl_ready``. The model does not order them.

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
     - ``FORWARD_DEPTH`` - 1 of them; the macro write takes the update register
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

The model checks that the state each event finds in the update stage equals a
reference copy updated in order, that records reach the consumer in order
with none lost or repeated (a sequence tag modulo 2), that the output queue
never overflows, and that from every state the bank can drain (rumur
liveness).

The model leaves out the three-lane queue write, ECC, the row clear, and the
ack bitmap macro, which is addressed like the state macro and has the same
hazard. The fold pipeline at the top has the same structure and is not
modelled apart.

Results
-------

All runs used rumur 2025.02.02 with four threads, C compiled with
``cc -O2 -mcx16 -pthread``, and a limit of 300 s a run, by
``make -k model BUILD=/var/cache/pambiche-act/protocol_models`` (about four
minutes in all). Runs that fail
stop at their first error, so their state counts vary with the threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time (s)
     - Verdict
   * - ``bank_pipeline``
     - forwarding depth 3
     - 1,038,656
     - 25,876,480
     - 126
     - pass
   * - ``bank_pipeline_depth2``
     - forwarding depth 2
     - 7,094
     - 26,040
     - 0
     - fails as expected
   * - ``flush_two_handles_no_ded``
     - no double-bit error
     - 1,518,080
     - 6,624,365
     - 6
     - pass
   * - ``flush_one_handle_no_ded``
     - no double-bit error
     - 1,313,190
     - 4,844,064
     - 2
     - pass
   * - ``flush_epoch_at_bank``
     - bank records the current epochs
     - 12,043
     - 34,393
     - 0
     - fails as expected
   * - ``flush_two_handles``
     - as specified, with handle flags
     - 11,827,965
     - 54,145,140
     - 45
     - pass
   * - ``flush_one_handle``
     - as specified, with handle flags
     - 9,487,866
     - 36,623,129
     - 21
     - pass
   * - ``flush_two_handles_no_flags``
     - without handle flags
     - 5,745
     - 15,450
     - 0
     - fails as expected

The first version of the specification had no handle flags. Its two runs
failed on the invariant "counts return to zero" after a few thousand states,
and the three findings below on double-bit errors led to the flags. The run
without them is kept as ``flush_two_handles_no_flags``, which must fail.

Findings
--------

Each counterexample has a scenario in ``tests/cases`` that a testbench run
repeats at the pins.

Forwarding depth of two
~~~~~~~~~~~~~~~~~~~~~~~

With only the update register and one write-back register, the bank gives an
event a wrong state (``bank_pipeline_depth2``):

#. Edges 1 to 4: opens of rows 1, 0, 0 and 1 enter the queue, and from edge 2
   the bank issues one an edge.
#. Edge 4: the first open (row 1) is in the update register.
#. Edge 5: the last open (row 1) is issued while the macro writes the first
   one's result into row 1, so its read data is undefined. The first result
   moves to the write-back register.
#. Edge 6: the write-back register takes the second event, and the first
   result has gone.
#. Edge 7: the last open reaches the update stage, where the update register
   and the write-back register hold the two row-0 events, and uses the
   undefined read data.

At the pins this is two events for one handle accepted three cycles apart,
with or without events for other rows of the bank between them. The third
forwarding stage of the specification covers it, and the run at depth three
passes. Scenario: ``model_bank_forward_depth.txt`` (distances 1, 2 and 3,
apart and back to back).

Epochs read at the bank
~~~~~~~~~~~~~~~~~~~~~~~

When the bank records the epochs current at the time it applies the open, in
place of those on the lane (``flush_epoch_at_bank``), an open steered before a
flush-local is counted in the old epoch but lowers the new one, and the flush
is never answered. The specification's rule prevents it. Scenario:
``model_flush_epoch_at_bank.txt``, with the flush on the edge after the open
and on the same edge.

Rejected open lost to a double-bit error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``flush_one_handle`` and ``flush_two_handles`` before the handle
flags were added:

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

Error completion taken for the wrong operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found with the count check removed, on two handles:

#. The closed word of H has a double-bit error, and a rejected open for H is
   dropped, which queues an error completion.
#. Software opens H again (operation O) before the error completion reaches it.
#. The error completion arrives, and software takes O as lost.
#. The bank applies O's open to the cleared word, so O is live.
#. Software releases O at the next flushes, which takes both counts one below
   the truth, and opens H again, which the bank rejects because O holds it.

An error completion carries no cookie, so software cannot tell whether it
belongs to the operation it has open. Scenario:
``model_flush_error_attribution.txt``.

Lost operation already locally complete
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by ``flush_one_handle`` without rejected opens, before the handle
flags were added:

#. Handle H is opened with one fragment on target T and window W.
#. The fragment sent is applied, so the target count is lowered.
#. The word of H has a double-bit error, and the ack that follows finds it.
   The bank emits an error completion.
#. Software releases W at the next flush, which is right, and owes a release
   of T as the specification instructs, although T's count no longer holds
   the operation.
#. At the next flush-local of T with another operation outstanding, that
   release answers the flush before the other operation is locally complete.

Scenario: ``model_flush_lost_after_local.txt``.

Fix
~~~

Each bank keeps two flip-flops for each row beside the state macro, the open
flag and whether the local count is above zero, written with every update and
cleared by the row clear (2 x 128 per bank, 2,048 in all). On a double-bit
error the bank uses them in place of the word's fields.

* Flags closed: no operation is lost. An open is applied, since it writes
  every field, a rejected open sends back its own decrements, an ack or
  resend is stale, and no error completion is emitted. The error is counted
  and recorded in ``ECC_STATUS``.
* Flags open: the operation is lost. The error completion carries a window
  held bit, always 1, and a target held bit from the local flag, in
  ``cpl_data`` bits 46 and 47. An open on this event is rejected with its own
  decrements.

Software then releases the window for every error completion and the target
only when its held bit is 1. The specification adopts this fix (Pambiche-ACT
specification, Handle flags), and the model runs it by default
(``HANDLE_FLAGS`` = 1) and passes at both sizes.

Scenario files
--------------

Each line of a ``tests/cases/model_*.txt`` file is one event or one
expectation. An event line gives the edge at which it is accepted at its pin,
counted from the first line, then the stream (``tx``, ``rx``, ``rt``,
``flreq``, or ``axi write`` with a register name) and its fields as
``name=value``, in the field names of the interface specification. An
``expect`` line names an output (``cpl``, ``flrsp``), its fields, and
``not-before`` for the earliest edge at which it may be accepted. ``expect
count`` gives counter values at the end, and ``expect none`` an output that
must not appear.
