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

Clock gate survivors of release 1.2
-----------------------------------

Release 1.2 gates the read and write clock of every register file.
``act_sram_128x64`` holds two ``act_clock_gate`` instances, each a wrapper of
the kit's ``ICGx1_ASAP7_75t_L``, with the enables ``ren || clock_open`` and
``wen || clock_open`` and the scan enable as test enable. The collar
``act_mem_collar`` sets ``clock_open`` to ``bist_mode || clearing``. The
partition drives ``clearing`` with ``!bank_init_done[n]``, and the top drives it
with ``!fold_init_done[n]`` for ``u_target_lo`` and ``u_target_hi``.

The mutants check of a CI run at ``2bc11ed`` ran at both levels with

.. code-block:: sh

   signoff run signoff/act_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j 8
   signoff run signoff/act_tracker.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tracker -j 8

It passed at both levels and listed six survivors in the clock gates, two at
the top and four in the partition.

.. code-block:: text

   top:       survivor 17 (all): rtl/act_top.sv:432: u_target_lo.clearing stuck at 1
   top:       survivor 18 (all): rtl/act_clock_gate.sv:8: u_tracker_sw.u_bank0_state.u_sram.u_read_gate.enable
              stuck at 1 at pin ENA of u_tracker_sw.u_bank0_state.u_sram.u_read_gate.u_icg
   partition: survivor 2 (all): rtl/act_mem_collar.sv:25: u_bank0_acks.bist_mode stuck at 1 in
              'bist_mode || clearing', in the logic of u_bank0_acks.u_sram.clock_open
   partition: survivor 8 (all): rtl/act_clock_gate.sv:8: u_bank0_acks.u_sram.u_read_gate.test_enable
              inverted at pin SE of u_bank1_state.u_sram.u_write_gate.u_icg
   partition: survivor 97 (control): rtl/act_tracker.sv:271: bank_init_done[1] stuck at 0 in
              '!bank_init_done[1]', in the logic of u_bank1_acks.clearing
   partition: survivor 100 (control): rtl/act_tracker.sv:235: bank_init_done[0] stuck at 0 in
              '!bank_init_done[0]', in the logic of u_bank0_acks.clearing

The top's third survivor, 107 in the BIST controller, is not a clock gate
mutant and is not treated here.

Each of the six holds a gate open in functional mode. Survivors 17, 2, 97
and 100 open both gates of one macro, and survivors 18 and 8 open one gate.
Survivor 8 also closes its gate during scan shift, except at a write. The
register file model reads only at an edge of ``rclk`` with ``ren_in`` high and
writes only at an edge of ``wclk`` with ``wen_in`` high, so an extra edge
changes neither its contents nor its read data. What changes is the power,
because the macro's Liberty charges both clock pins on every edge. The locked
bench cannot tell these mutants from the design, and the sign-off mutants
check, which runs only the locked bench, still lists all six as survivors.

Own test
~~~~~~~~

``scripts/clock_gating.py`` builds a bench at each level with
``iverilog -g2012`` from the file list of the level's design description, the
clock gate model of the four-state check and the register file model of the
bench. ``act_tracker_gating_tb`` drives the partition's lanes and checks its
four macros. ``act_top_gating_tb`` drives the top's ports and checks all 18
macros, the 16 in the partitions and ``u_target_lo`` and ``u_target_hi``. Both
benches find a macro by its hierarchical path and attach one checker to its
``rclk``, ``wclk``, ``ren_in`` and ``wen_in``.

The checker takes the enables at every rising edge of ``clk`` and counts the
rising edges of each macro clock by the next falling edge. ``bist_mode`` stays
low throughout. Each bench runs two core resets, and the windows below are
checked.

.. list-table::
   :header-rows: 1

   * - Window
     - Edges
     - Expected at every edge
   * - Row clear
     - 100 edges from the fourth edge after ``rst_n`` rises, after each reset
     - ``rclk`` and ``wclk`` rise once
   * - Gated
     - from ``init_done`` (partition) or ``tx_ready`` and ``flreq_ready``
       (top) onwards, with ``scan_en`` low
     - ``rclk`` rises once when ``ren_in`` is high and not at all when it is
       low, and ``wclk`` likewise with ``wen_in``
   * - Scan
     - 8 edges with ``scan_en`` high, and ``scan_mode`` at the top
     - ``rclk`` and ``wclk`` rise once

The traffic of each phase opens operations of two fragments and sends both
fragments and both remote acks. The partition's bench uses 16 handles in both
banks, and the top's uses 24 handles over all partitions and banks, with
targets in both target macros and a window flush on every fourth handle. A
macro counts as covered when it saw at least 64 clear, 256 gated and 4 scan
edges, and both enabled and idle edges of each port in the gated window. The
bench prints one line per macro with its read and write mismatches and
prints ``CLOCK-GATING PASS`` only with no mismatch, every macro covered, and
retire records (partition) or completions and flush responses (top) seen.

The runner prints each macro's line and fails on a mismatch, a macro not
covered, a count of macro lines other than 4 or 18, a missing final
``CLOCK-GATING PASS``, a build failure, a missing tool or file, or a time-out.
``--mutate FILE LINE OLD NEW`` replaces the single ``OLD`` on line ``LINE`` of a
copy of ``FILE`` in the work folder, and may be given more than once for the
same file. The repository's RTL is left as it is. A mutant of one instance is
written with a flag set from the instance's name (``%m``), which selects that
instance among all those of the module.

``tests/test_clock_gating.py`` runs both levels on the RTL and requires both
``CLOCK-GATING PASS`` lines, and runs survivor 100 at the partition, which must
fail. It is part of ``python3 -m pytest -q tests`` and so of ``make ci``.

Results
~~~~~~~

The runs were made from the project's root at ``a0cc1a3``, whose RTL, design
descriptions, bench and test models equal those of ``2bc11ed``, with
Icarus Verilog 13.0 on one thread. ``WORK`` stands for a scratch folder
outside the repository.

.. code-block:: sh

   python3 scripts/clock_gating.py --level both --work WORK/clean

   python3 scripts/clock_gating.py --level top --work WORK/top17 \
       --mutate rtl/act_top.sv 432 '!fold_init_done[0]' "1'b1"

   python3 scripts/clock_gating.py --level top --work WORK/top18 \
       --mutate rtl/act_clock_gate.sv 8 'ICGx1_ASAP7_75t_L u_icg (' \
       'bit mutant; initial mutant = $sformatf("%m") == "act_top_gating_tb.dut.u_tracker_sw.u_bank0_state.u_sram.u_read_gate"; ICGx1_ASAP7_75t_L u_icg (' \
       --mutate rtl/act_clock_gate.sv 10 '.ENA(enable)' ".ENA(mutant ? 1'b1 : enable)"

   python3 scripts/clock_gating.py --level tracker --work WORK/partition2 \
       --mutate rtl/act_mem_collar.sv 22 'act_sram_128x64 u_sram (' \
       'bit mutant; initial mutant = $sformatf("%m") == "act_tracker_gating_tb.dut.u_bank0_acks"; act_sram_128x64 u_sram (' \
       --mutate rtl/act_mem_collar.sv 25 'bist_mode || clearing' "(mutant ? 1'b1 : bist_mode) || clearing"

   python3 scripts/clock_gating.py --level tracker --work WORK/partition8 \
       --mutate rtl/act_clock_gate.sv 8 'ICGx1_ASAP7_75t_L u_icg (' \
       'bit mutant; initial mutant = $sformatf("%m") == "act_tracker_gating_tb.dut.u_bank1_state.u_sram.u_write_gate"; ICGx1_ASAP7_75t_L u_icg (' \
       --mutate rtl/act_clock_gate.sv 11 '.SE(test_enable)' '.SE(mutant ? !test_enable : test_enable)'

   python3 scripts/clock_gating.py --level tracker --work WORK/partition97 \
       --mutate rtl/act_tracker.sv 271 '!bank_init_done[1]' "!1'b0"

   python3 scripts/clock_gating.py --level tracker --work WORK/partition100 \
       --mutate rtl/act_tracker.sv 235 '!bank_init_done[0]' "!1'b0"

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Result
     - Macro with mismatches
     - Read / write mismatches
     - Run time
   * - RTL as committed
     - both
     - ``clock_gating: PASS``, 22 macros
     - none
     - 0 / 0
     - 9.9 s
   * - Survivor 17
     - top
     - FAIL
     - ``u_target_lo``
     - 480 / 480
     - 6.6 s
   * - Survivor 18
     - top
     - FAIL
     - ``u_tracker_sw.u_bank0_state``
     - 502 / 0
     - 6.6 s
   * - Survivor 2
     - partition
     - FAIL
     - ``u_bank0_acks``
     - 319 / 319
     - 3.2 s
   * - Survivor 8
     - partition
     - FAIL
     - ``u_bank1_state``
     - 0 / 327
     - 3.3 s
   * - Survivor 97
     - partition
     - FAIL
     - ``u_bank1_acks``
     - 319 / 319
     - 3.2 s
   * - Survivor 100
     - partition
     - FAIL
     - ``u_bank0_acks``
     - 319 / 319
     - 3.3 s

Every failing run flagged only the mutated macro, and every other macro
reported no mismatch. Survivor 8's 327 write mismatches are the 319 idle edges
of the gated window and the 8 edges of the scan window. The run times include
the build and were taken on a shared machine. ``python3 -m pytest -q tests``,
run with its cache plugin off, took 14.4 s in all with 39 tests passed, and
the two clock gate tests alone took 12.8 s.

The test does not replace the sign-off mutants check, which runs only the
locked bench and therefore still counts these six mutants as survivors. It
checks the RTL only, and no netlist.
