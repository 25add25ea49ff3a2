Mutation runs
=============

The mutation check draws its mutants from the RTL of each level and runs the
twelve runs of the top-level testbench against each one. At the top every
module is drawn, in all four partitions. At the partition level the testbench
still drives ``act_top``, and the mutants sit in ``u_tracker_se``. The function
groups were run at both levels with:

.. code-block:: sh

   signoff run signoff/act_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/fn_top -j 4
   signoff run signoff/act_tracker.toml --only lock,design,bench,coverage,mutants --out build/signoff/fn_tracker -j 4

The runs before the change were made at ``f7e79d2``, and every input that
their reports list has the same hash at ``4d7fbd8``, the commit of the runs
after it. ``4d7fbd8`` changes only the testbench. Both runs used the default
seed, so the draw is the same and every mutant kept its number.

Results
-------

Counts are from ``mutants/mutants.csv``. An equivalent mutant is replaced by
another and is not counted in the 30 or the 20, and a hung run counts as
caught.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Draw
     - Caught
     - Equivalent
     - Survived
     - Hung
     - Score
   * - top
     - ``f7e79d2``
     - all
     - 30
     - 0
     - 0
     - 0
     - 100%
   * - top
     - ``f7e79d2``
     - control
     - 16
     - 0
     - 2
     - 2
     - 90%
   * - top
     - ``4d7fbd8``
     - all
     - 30
     - 0
     - 0
     - 0
     - 100%
   * - top
     - ``4d7fbd8``
     - control
     - 17
     - 0
     - 1
     - 2
     - 95%
   * - partition
     - ``f7e79d2``
     - all
     - 30
     - 1
     - 0
     - 0
     - 100%
   * - partition
     - ``f7e79d2``
     - control
     - 19
     - 1
     - 1
     - 0
     - 95%
   * - partition
     - ``4d7fbd8``
     - all
     - 30
     - 1
     - 0
     - 0
     - 100%
   * - partition
     - ``4d7fbd8``
     - control
     - 19
     - 1
     - 1
     - 0
     - 95%

The top's control line went from

.. code-block:: text

   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

to

.. code-block:: text

   95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Design, bench and coverage passed at both levels before and after. The figures
did not move: 3.0 events a cycle, an idle latency of 10 cycles and a BIST pass
of 5,127 cycles. Coverage stayed at 99.6% of lines and 98.3% of branches at the
top and 100% of both in the partition. The two hung mutants at the top (103 and
105, both in the flush release logic) hang the ``ecc`` run and were not looked
at further.

Survivor 90, top
----------------

.. code-block:: text

   rtl/act_fifo.sv:51: bit 2 of 'entries[tail] <= in_data' stuck at 1 as the condition of
   'entries[tail] <= in_data', in the logic of u_tracker_ne.u_bank0.u_out_queue.entries
   (Yosys's $bwmux, pin S, bit 152 of 232)

Bit 152 is bit 36 of entry 2 in the output queue of bank 0 in
``u_tracker_ne``, which is the retransmitted flag of a retire record. With the
mutant that bit is loaded from the queue input at every edge, so a completion
that waits in entry 2 leaves with the flag of the record that the bank produced
last. The back-pressure run already held the completion port while each bank
closed twelve operations, with the flag set in every other operation of a bank.
By count of the queue depths, the partition's retire credits and the top's
output and skid registers take ten of those twelve records, so no more than
two wait in the bank's output queue and entry 2 was not used while the port was
held. The regular pattern of the flag could also match the record that
overwrites it.

The back-pressure run now has a further section. Each of the eight banks opens
20 single-fragment operations and sends their fragments, a resend marks a random
half of them as retransmitted, and the completion port is held for 80 cycles
while the closing acknowledgements arrive. The port is then released and every
completion is checked against the reference model, including the flag
(Pambiche-ACT interface, Event formats). The output queue of each bank then
fills and drains through all four entries. A replay of mutant 90 with the new
testbench on the sign-off's mutated RTL failed in the ``backpressure`` run:

.. code-block:: text

   ERROR cycle 1905: completion 1370e5219d91, expected 0370e5219d91

Bit 44 of the completion is the retransmitted flag. The run after the change
lists mutant 90 as caught by ``test=backpressure``.

Survivor 106, top
-----------------

The release run at ``0662867`` drew the same change as mutant 107, since the
top's ``bist_start`` register moved the numbering, and it survived again. The
partition's survivor 110 is unchanged. Both levels caught 100% of all mutants
and 95% of the control ones in that run.

.. code-block:: text

   rtl/act_mbist.sv:58: 'phase == RUN' stuck at 1, in the logic of u_tracker_se.u_mbist.writing

No test was added, because the change is not observable at the ports in any use
that the specification defines. The reasoning follows, and it is not a proof.

With the mutant the controller asserts its write enable outside a pass whenever
its element is w0 or it stands at the write half of a read-write pair. A
controller write reaches a macro only when the macro's select bit is set and
``bist_mode`` is high, since the collar then takes the controller's pins. The
select bits are cleared by reset and shifted out by the last macro of a pass,
before the drain phase. The write can therefore happen only after a pass that
was stopped by ``bist_mode`` falling, once ``bist_mode`` rises again and before
the next start or core reset. It then writes the data background of the
stopped element into one row of the macro that the pass had reached.

That row can be read back in two ways. A new pass begins with w0 over every row
of a macro before it reads that macro, so it never sees the row. Functional
reads are allowed only after a core reset, whose row clear writes zeros to
every row of both macros of each bank (Pambiche-ACT specification, Memories and
BIST, and Clocks, resets and modes; Pambiche-ACT interface, Software rules and
Modes). A pass that was stopped early has already left the macros' contents
undefined, so a testbench written from the specification has no expected value
for that row.

The row would show in functional use without the core reset, or after a core
reset that ends while ``bist_mode`` is still high, because the collar then
keeps the row clear away from the macros. The specification says that a core
reset follows every pass, but not that ``bist_mode`` must be low before that
reset ends. The testbench lowers it during the reset.

Survivor 110, partition
-----------------------

.. code-block:: text

   rtl/act_mbist.sv:95: u_mbist.element[1] stuck at 1 in 'end else if (phase == RUN) begin',
   in the logic of u_mbist.element (Yosys's $mux, pin A, bit 1 of 3)

No test was added, because the change is equivalent in behaviour at every port
under any inputs. The reasoning follows, and it is not a proof.

The mutant sets bit 1 of the March element whenever the controller holds the
element outside a pass, that is after a stop, in the drain phase and after
``bist_done``. The element is read in four places. The read and write enables
also require the run phase. The address direction and the write data reach a
macro only with one of those enables high. The expected value of the compare is
used only for reads that were issued in the run phase. The run phase is entered
only by a start, which loads w0 into the element at the same edge, and the
reads still in the compare pipeline when a pass ends were issued with the right
element, one edge before the mutated value appears. ``bist_done``,
``bist_fail``, the fail bits read over AXI4-Lite and every functional port are
therefore unchanged. What changes is the read address, write address and write
data at the partition's macros while their enables are low, which a register
file ignores.

Not checked
-----------

The lock group reported N/A in both runs after the change, because the
locked limits could not be reached from the checkout in which they ran. The
runs before the change compared both locked files and passed, and
``4d7fbd8`` changes no limits file. Both levels' signing runs (partition at
``d1f4219``, top at ``19a9493``) later ran the new bench on the netlists as
well, and their lock, mutants and gate-level groups passed.
