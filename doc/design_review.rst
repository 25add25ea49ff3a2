Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below has a failing case, and the plan was changed to remove it.
The last column names the bench run, model or flow run that covers the case.
Bench runs are named by their plusargs in the top's design file. Findings
DR-11 to DR-14 come from a later review of the operation life cycle and the
flush release, and DR-11, DR-13 and DR-14 changed the specification and the
RTL. Findings DR-15 to DR-21 come from two reviews of the changes after the
first full pass (fold increment credits, the flush take, the epoch bits'
place, the retire arrival register and the queue depth). The first review's
findings led to a second version of the change, without a second epoch copy
or an increment register, which the second review then read. Findings DR-22
to DR-29 come from the review of release 1.2's changes (register file clock
gates and their clock branch, hold repair against the port budgets, scan
order, spare cells and views).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Both banks of one partition complete at one edge into a single completion register, and with ``cpl_ready`` low for 20 cycles the queues keep draining, so completions are lost.
     - high
     - Each bank has an output queue, bypassed when empty, and issues only while it has room for every event in flight. Partition and top merge round-robin, with a skid buffer behind ``cpl_ready``. A bank that cannot retire returns no credits.
     - bench ``+test=backpressure``; bank pipeline model (``bank_pipeline``)
   * - DR-2
     - Single-fragment operations on targets of one macro use every read of that macro, and a flush-local adds a backlog that never drains.
     - high
     - A fold queue in front of each target macro merges updates to one word and gives room indications. The retire queues and the transmit stream wait when it is full.
     - bench ``+test=fold``
   * - DR-3
     - A rejected duplicate open leaves its target and window counts raised, and a double-bit error loses a handle's target and window, so a later flush waits forever.
     - high
     - A rejected open sends back decrements in the epochs it carried. A double-bit error is recorded in ``ECC_STATUS`` and a waiting flush is released through ``FLUSH_RELEASE`` with status 1.
     - bench ``+test=flush`` and ``+test=ecc``; flush protocol model
   * - DR-4
     - If the divider's reset stops ``axi_clk``, a synchronous AXI reset never acts; if it runs the gate open, AXI logic runs at 850 MHz during a core reset alone.
     - high
     - The toggle register is reset only while both resets are asserted, with the gate held open meanwhile. A reset of one domain alone leaves ``axi_clk`` running divided.
     - bench ``+test=reset``; four-state reset simulation (``make four-state``)
   * - DR-5
     - A late ack of a resent fragment, arriving after the handle was closed and reopened, decrements the new operation's count.
     - medium
     - Acks and resends carry the cookie, and one with another cookie is stale.
     - bench ``+test=stale``; flush protocol model
   * - DR-6
     - An open with count 65 never closes, count 0 stays open, and an ack at index 40 of an eight-fragment operation completes it.
     - medium
     - Counts outside 1 to 64 are protocol errors, undone as in DR-3. The open sets the bitmap at every index at or above the count.
     - bench ``+test=stale``
   * - DR-7
     - An open counted in epoch 0 by the fold is recorded as epoch 1 by the bank after a flush toggles the epoch, so the flush waits forever.
     - medium
     - Epochs are read once, at steering, and travel with the open. The steering logic makes the increments and toggles epochs at the same point, and a target check is queued behind every earlier increment.
     - bench ``+test=flush`` and ``+test=fold``; flush protocol model (``flush_epoch_at_bank`` shows the failure)
   * - DR-8
     - Latency counted to the launch of ``cpl_valid`` is one cycle short of what a testbench measures.
     - medium
     - Latency is counted between accepting edges, 9 cycles against 10, with one spare cycle for the spine.
     - bench ``+test=latency`` (figure ``idle_latency_cycles``)
   * - DR-9
     - With the input logic east of the keep-out, about 200 wires pass through a 6 um gap between the keep-out and the east column.
     - medium
     - Event, clock and reset pins sit on the 27 um of south edge west of the keep-out, and the east column starts 40 um up.
     - floorplan check (``scripts/check_floorplan.py``, pin sides and keep-out); the top's fourth global route has no overflow on any layer, none beside the keep-out (record: Top from placement to GDS)
   * - DR-10
     - A die of exactly 214 x 218 um leaves no core margin, and the target macros do not fit their strip with a halo.
     - low
     - North strip and east column offset of 40 um, 1 um core margin, die near 216 x 224 um.
     - floorplan check; legal macro placement in CI's partition placement and the placed top
   * - DR-11
     - Handles 0 and 1 sit in different banks, and handle 1 has one fragment. With ``cpl_ready`` low and handle 0's bank out of credit, handle 1's fragment sent waits on ``tx_`` behind an event for that bank while its ack passes on ``rx_``. The handle closes at a remote count of zero with its local count still 1, and the late fragment sent counts as a protocol error, or lowers the next operation's count if the handle has been reopened.
     - high
     - A handle closes, and its completion is emitted, only when both counts are zero, by whichever event comes last. The window decrement still leaves at remote completion and the target decrement at local completion, and the closing record carries the completion with its decrement.
     - bench ``+test=close_order``; flush protocol model (``flush_close_on_remote`` shows the failure)
   * - DR-12
     - A flush accepted after an open that still waits in the transmit input register (no queue credit or fold room) is taken first and toggles the epoch, so the open counts after the flush and the flush is answered early.
     - high
     - None needed. A request is taken only after every open accepted at or before its edge has been steered, which the ingress reports as its count of waiting opens.
     - bench ``+test=flush_overtake``
   * - DR-13
     - After an error completion the transmit engine's remaining fragment sent events of the lost operation reach the handle after software has opened it again, and lower the new operation's local count, because fragment sent carried no cookie.
     - medium
     - Fragment sent carries the operation's cookie in ``tx_data[56:32]``, as an open does. One whose cookie differs from that of its open handle is stale. A fragment sent on a closed handle, or on a local count of zero with a matching cookie, stays a protocol error.
     - bench ``+test=stale_sent``; flush protocol model (``flush_sent_without_cookie`` shows the failure)
   * - DR-14
     - Software releases a lost operation for a flush accepted after its open, but whether an open counts before a flush was not fixed at the pins. While a flush waits in the request buffer (full pending table, no fold room for its check), an open accepted after it can be steered first and count in the old epoch. If that operation is lost, software owes no release for the flush, which then never answers. After DR-11 the window count can also be lowered before a double-bit error, so window held is not always set.
     - high
     - Steering gives an open accepted after a waiting request of its object the epoch that the request will leave, unless an unanswered flush of the object is pending. Window held comes from a per-row flag of the remote count. The specification states when a release may be issued: held flag set, the only outstanding flush of the object, the open accepted at or before that flush, once.
     - bench ``+test=release``; flush protocol model (``flush_waiting_old_epoch`` shows the failure)
   * - DR-15
     - Two flushes of one target, the second waiting behind the first, with opens streaming to the target: an open that reads the epoch the waiting flush will leave counts in the epoch that the first flush drains, which then never answers. Also, an open older than a waiting flush of its object could read the new epoch, or the count of older opens could be loaded at the edge that steers one of them.
     - high
     - None needed. The specification already applies the rule only while no flush of the object is pending and once the request's count of older opens reads zero, and the count is taken from the ingress after the request's own edge.
     - bench ``+test=release`` and ``+test=flush_overtake``; flush protocol model (``flush_waiting_old_epoch``)
   * - DR-16
     - Steering's decision read the fold queues' room flag from the north strip, and the flush take read steering's decision of the same cycle, so a path crossed the die twice (top setup -33.9 ps on 212 endpoints).
     - high
     - Steering keeps fold increment credits at the spine's south end. A flush is taken one edge after its last older open is steered, from registers only. The epoch bits are placed by their connections, since every placement region tried for them failed placement or global routing (Pambiche-ACT run records, Top from placement to GDS, fifth and sixth runs).
     - top runs 7 and 8: setup in every mode at SS in sign-off (Pambiche-ACT run records, Top from placement to GDS); bench ``+test=fold`` and ``+test=flush_overtake``
   * - DR-17
     - The first version's second epoch copy and increment register added crossings with logic at their far end and no budget, and about 1,700 cells to the top.
     - medium
     - Dropped from the change. One epoch copy remains, and the remaining crossings are the flush's read of its head request's epoch and the open's epoch into the fold lane and the window counts' input register, each ending in a register.
     - top runs 7 and 8: setup at SS and the size check in sign-off
   * - DR-18
     - A window flush taken one edge after its last older open could read the window count before that open's increment has left the counts' input register.
     - medium
     - None needed. The increment enters the input register at the steering edge and the count one edge later, which is the earliest take, and a count reads as settled only while its input register holds no increment for it.
     - bench ``+test=flush``
   * - DR-19
     - ``bist_mode`` raised in mid-traffic takes the target macros from the fold pipeline, so increments in flight are lost and a later flush of their target never answers.
     - low
     - None needed. Streams and flush requests are not ready while ``bist_mode`` is 1, and the specification requires a core reset after a BIST pass.
     - bench ``+test=mbist`` (no event or flush taken in bist mode)
   * - DR-20
     - With the retire arrival register and fold lanes of 4 entries, a burst of seven opens to one target macro, sharing the fold's issue with its decrement lanes, ran out of increment credit: 7,197 events in 2,400 cycles against three a cycle.
     - medium
     - The increment lane of each fold queue holds 8 entries, and its credits start at 8. The other lanes keep 4.
     - bench ``+test=workload`` (3.000 events a cycle)
   * - DR-21
     - With the retire arrival register the idle latency is 10 cycles, equal to the limit, so no stage may be added anywhere on the event-to-completion path.
     - low
     - None needed. The latency table in the specification is redone, and the limit is held by the bench.
     - bench ``+test=latency,ordering`` (``idle_latency_cycles``)
   * - DR-22
     - The wrapper's ``ICGx1_ASAP7_75t_L`` drives a 25 fF register file clock pin at about 140 ps of transition at SS, and the gates are held off the tree builder, so nothing would resize them and every gated clock pin would break the 60 ps clock slew limit at TT.
     - high
     - The flow sizes each register file gate to ``ICGx4_ASAP7_75t_L`` when it builds the register file's branch, and the branch delay is measured with that cell.
     - sign-off ``clocks`` (clock pin slew at TT) and ``electrical`` on the final databases
   * - DR-23
     - The 40 ps lead is set at SS against the level's mean flip-flop arrival. At FF it is about half, the registers that write a register file may be early themselves, and a tap high in the tree loses common clock path under 5% OCV, so some write data pins can still need hold buffers.
     - medium
     - None in the plan. The branch is measured, and the hold buffers that remain on register file inputs are counted by class on the final database.
     - ``scripts/hold_buffers.py`` on the final databases (class "macro or partition input"), sign-off ``slack`` at FF
   * - DR-24
     - The plan gave a branch target only for the partition, so the top's two target macros would be balanced by the tree builder and arrive a gate delay late.
     - medium
     - The top's target macros get the same branch, with the lead taken against the top's ``core_clk`` flip-flops, and no tap on the way to a partition clock pin or the divider's gate.
     - top clock tree stage log (FLW-0931), sign-off ``slack`` at the top
   * - DR-25
     - Cutting a partition chain adds a scan port pair at the partition and four at the top, which changes the ports of release 1.1.
     - medium
     - Chains are not cut. Ordering each chain by clock arrival after the tree was tried and withdrawn, because it moved scan inputs onto distant functional nets and cost setup (Pambiche-ACT run records, Release 1.2 recovery). The scan shift class of hold buffers stays, with its paths recorded.
     - own check ``scan-shift`` and the floorplan check's chain count
   * - DR-26
     - A mutant that holds a gate's enable or test enable at 1 restores the ungated clock and changes no port, so it survives the released testbench, and the ``bist_mode`` term of the gates' open input looks as if it served no function.
     - medium
     - The sign-off mutant analysis replaces a mutant that a proof shows to change no output, which covers an enable held open. The gates stay open in bist mode and during the row clear because the released testbench's register file model counts its fault windows in read clock edges from time zero. With the read gate closed in either, the model's fault windows move against the bench's cycles and the released ``+test=mbist`` run fails (measured on the RTL: a stuck bit outlived its window, and a flush after the BIST pass was never answered).
     - sign-off ``mutants``; bench ``+test=mbist``
   * - DR-27
     - A top write gate enabled from the fold's update write alone would miss the row clear, leaving a target count raised after a core reset.
     - low
     - None needed. Each gate takes the collar's own write enable, which carries the clear, and the gates are held open until the clear is done.
     - bench ``+test=reset``
   * - DR-28
     - A spare flip-flop with its clock tied is an unclocked register, and 1% of spare cells left out of the outline's cell area raises utilization by about half a point.
     - low
     - Spare flip-flops take the clock net and the scan enable, join the tree and the chains, and take their data from a spare AND gate with tied inputs. The outline's growth factor is measured on a run with the spares (Pambiche-ACT integration notes, Spare cells and Outlines).
     - sign-off ``constrained``; the floorplan check's spare count and utilization
   * - DR-29
     - The top's own views that took only a parent's clock transition, timed from an ideal edge, would leave out the top's insertion delay.
     - low
     - None needed. ``write_timing_model`` propagates the clock from the ``clk`` port through the top's tree, so the views' arcs include the insertion delay, and the transition is set on that port.
     - ``make top-views-timing``: every port of the top with its views against flat timing, at SS, TT and FF; every port has its checks and arcs, and the run fails on scan port and ``cpl_data`` figures that read up to 12.5 ps better in the views on the seventeen-chain layout (Pambiche-ACT top views against flat timing)
