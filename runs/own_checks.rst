Own checks
==========

The project's own checks cover what the sign-off command does not measure.
``make checks`` runs every one of them on the databases named by the
``CHECK_*`` variables (the placed ones by default, the final ones under
``make signoff``) and fails when any of them fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it holds
   * - ``four-state``
     - ``scripts/four_state.py``
     - no control output unknown after each reset, RTL and netlists
   * - ``scan-shift``
     - ``scripts/scan_shift.py``
     - every chain of each level shifts a random pattern, at most 400 flops a chain
   * - ``check-targets``
     - ``scripts/check_targets.py``
     - partition utilization 54%, SLVT share at most 28%, 50 ps setup slack into and out of every register file at SS
   * - ``check-floorplan``
     - ``scripts/check_floorplan.py``
     - channels between partitions at most 12 um, pin sides, keep-out, macro orientation, chains, routing layers
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - setup and hold of both levels linked into one, every mode at SS and FF, with clock latency per level and skew between levels printed
   * - ``ir-levels``
     - ``scripts/ir_levels.py``
     - static drop of the partition plus the top's drop at the partition, at most 3% per supply net

The idle latency of at most 10 cycles has no script of its own, because the
top's sign-off configuration judges ``bench_idle_latency_cycles`` as a goal.
The spine between the east and west partitions holds the lane registers and is
not a plain channel, so the channel limit is not applied to it.

Results on the placed databases
-------------------------------

The checks were run at commit ``6ee6850`` with three threads, on copies of the
placed partition (before the register files moved to the 2.16 um grid) and of
the placed top, which was placed on an older partition abstract. Timing uses
placement parasitics and ideal clocks, so clock latency and skew were not
measured and the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift, partition
     - pass
     - 12 chains, 4,508 flops, longest 376
   * - scan shift, top with the four partitions
     - pass
     - 64 chains (16 of the top, 48 through the partitions), 23,956 flops, longest 388, shortest 106
   * - utilization and SLVT
     - pass
     - partition 53.6%, SLVT 0% at both levels (LVT only)
   * - register file paths, SS
     - pass
     - partition at least +347.3 ps in and +870.8 ps out, top at least +717.7 ps in and +870.5 ps out
   * - floorplan, top
     - fail
     - channels 8.64 um on both sides, spine 24.19 um; both top register files have pins off the M4 tracks
   * - floorplan, partition
     - fail
     - every register file has pins off the M4 tracks, a database older than the 2.16 um grid
   * - flat timing
     - fail
     - func SS setup +9.8 ps, hold +23.8 ps; func FF hold -0.6 ps at 12 endpoints, the ``axi_phase`` output among them, on databases without hold repair; mbist SS setup -11.6 ps at 6 endpoints
   * - four-state
     - fail
     - netlist run passes; the RTL run sees no completion, because the bench's fragment sent carries no cookie and is now stale
   * - drop over both levels
     - fail
     - no sign-off report of the top yet

The final partition was also run: its scan shift passes with the same 12 chains,
and its own drop (``signoff run --only power,ir`` on a copy of the final
database, 36.2 mW) is 0.293% on VDD and 0.288% on VSS at
``u_bank0_state``, against the partition's 1.0%. The register file power
rests on the configured 1.8 mW, so the drop is an estimate.

Seen to fail
------------

Every check was run once on a bad input, in a scratch copy that was not
committed, to show that it fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.py``
     - ``u_bank1_state`` turned to MY and moved 5 um in a copy of the placed partition
     - "in MY, pins must face west (R0)", "bank 1 macros are not in one column", "bank 1's column is not at the outer edge", exit 1
   * - ``scripts/check_floorplan.py``, channels
     - ``u_tracker_nw`` moved 5 um north in a copy of the placed top
     - "channel between u_tracker_sw and u_tracker_nw is 13.64 um", exit 1
   * - ``scripts/scan_shift.py``
     - one flop's scan enable tied low; one scan input opened; a floorplan database
     - "31 of 64 bits differ"; a broken chain with "376 scan flops ... in no chain"; "no chain is stitched"; exit 1 each
   * - ``scripts/scan_shift.py``, top
     - one top flop's scan enable left floating; the top without its partition database; a partition copy with one flop taken out of its chain
     - "scan_in[56] -> scan_out[56]: 64 of 64 bits differ"; "act_top holds 4 partitions, and no partition database was given"; "chains reach 4507 of the 4508 scan flops" for each instance; exit 1 each
   * - ``scripts/four_state.py``
     - an RTL copy with the reset of ``axi_bvalid`` removed
     - unknown ``axi_bvalid`` at cycles 9 to 13, exit 1
   * - ``scripts/check_targets.py``, utilization
     - a utilization tolerance of 0.3 points
     - "MISS partition utilization 53.4%", exit 1
   * - ``scripts/check_targets.py``, SLVT
     - a copy of the placed partition with 10,389 cells swapped to their SLVT masters
     - "MISS partition SLVT share 30.0% of 34632 cells", exit 1
   * - ``scripts/check_targets.py``, register file paths
     - a copy of the partition constraints with ``core_clk`` at 700 ps
     - "MISS partition func: -128.7 ps setup slack into u_bank0_state.u_sram/u_macro", exit 1
   * - ``scripts/flat_timing.tcl``
     - a missing partition netlist; the placed databases before hold repair; an unknown ``FLAT_CLOCKS``
     - an error naming the missing input; hold misses at FF (-0.6 ps) and setup misses in mbist (-11.6 ps), exit 1; "FLAT_CLOCKS is ideal or propagated", exit 1
   * - ``scripts/ir_levels.py``
     - no top report; a partition report from a run on the placed database; a report without its ir check; an item text that does not parse; a partition report with VDD raised to 2.8%
     - "no sign-off report"; "the ir check of act_tracker did not judge (error)"; "has no ir check"; "unparsed ir item text"; "VDD drops 3.093 % over both levels"; exit 1 each
   * - ``scripts/bist_map.py``
     - a floorplan database; a top database with 60 scan inputs against 64 in the RTL
     - "not stitched"; the port count mismatch, exit 1
   * - ``scripts/abstract_timing.py``
     - the release 1.2 build with the session script of ``4a128e0``, which reads the top's constraints with the partitions' registers in the mean clock arrival
     - 14 lines such as "func SS in scan setup reads 9.68 ps better in the views", then "FAIL: 14 of 120 groups read better in the views than flat", exit 1
   * - ``scripts/top_views_timing.py``
     - the top views of the release 1.2 build written without the AXI4-Lite checks and arcs (``flow/views.tcl`` before ``30ac430``)
     - "FAIL: 1056 port figures without a check or arc in the view, 270 better in the view than flat", exit 1
   * - ``make model``
     - the flush model without handle flags, the bank model with two forwarding stages, epochs read at the bank
     - each run fails as its expectation in the make fragment says, and ``make model`` checks that it does

The flat timing script printed "PASS" on the placed databases before it took
the worst slack over every path group. It read only the first group's worst
path, so 12 hold misses at FF and 6 setup misses in mbist went unreported. The
seen-to-fail run above is that same input.

Final databases
---------------

``make checks`` ran on the final databases of the partition's seventh run and
the top's fourth run, with their extracted parasitics and propagated clocks,
and ``scripts/ir_levels.py`` on the two sign-off reports. It ended "checks:
FAIL". Each miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, RTL and final netlists
     - pass, no unknown control output
   * - scan shift
     - pass: partition 12 chains, longest 377; top 64 chains (16 of the top, 48 through the partitions), 23,996 flops, longest 388
   * - check-targets
     - miss: partition utilization 56.7% against 54% within 2 points; SLVT 0% at both levels; every register file path at least +228.9 ps into and +830.3 ps out of the macros at SS (estimates)
   * - check-floorplan
     - partition: the same utilization miss; top (run alone): pass, channels 8.64 um, spine 24.19 um, 64 chains, longest 388
   * - flat timing
     - func: setup -33.9 ps at SS on 161 endpoints, hold -12.4 ps at FF on 34; shift: hold -218.1 ps at SS, from the clock gate that OpenSTA does not pass with its test enable held; skew top to partition +84.7 ps, partition to top -73.0 ps at SS
   * - drop over both levels
     - pass: VDD 0.394%, VSS 0.540% at the partitions, against 3%

The figures of the top's latency per level now come from a built tree, and
the drop script read the top's node voltages at the partition instances from
a real top report.

Final databases of partition run 9 and top run 8
-------------------------------------------------

``make checks`` parts ran on the final databases of partition run 9 rebuilt
and top run 8 (with its hold ECO), with their extracted parasitics, at
``e340c31`` with four threads. ``scripts/ir_levels.py`` ran on the two
signing reports. The run ended with three parts failed, and each miss stands
in ``signoff/pending``::

    scan_shift: FAIL: 15 problems in 64 chains
    check_floorplan: top: FAIL chain from scan_in[48] holds 409 flops, over 400
    mode mbist SS setup: worst slack -25.5 ps, TNS -284.4 ps, 18 failing endpoints

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, RTL and final netlists
     - pass, no unknown control output
   * - scan shift
     - partition pass, 12 chains, longest 298; top miss, 64 chains, 15 of them 408 or 409 flops long against 400, every pattern shifted through every chain
   * - check-targets
     - pass: partition utilization 53.2%; SLVT 0% at both levels; every register file path at least +475.7 ps into and +867.9 ps out of the macros at SS (estimates)
   * - check-floorplan
     - partition pass; top miss on the same chain lengths, channels 8.64 um and spine 24.19 um pass
   * - flat timing
     - func and shift pass at SS and FF (func setup +13.1 ps and hold +6.7 ps at SS, hold +3.5 ps at FF); mbist setup -25.5 ps at SS on 18 endpoints, on ``bist_start`` into the partitions' BIST controllers; skew top to partition +62.7 ps, partition to top -56.3 ps at SS
   * - drop over both levels
     - pass: VDD 1.855%, VSS 1.853% at the partitions, against 3%

Release run, partition run 9 and top run 9
------------------------------------------

``make signoff`` of the release run (Release 1.0) ran the checks on the final
databases that it had built from an empty folder at ``0662867``. Every check
passed but flat timing, whose hold at FF missed in every mode::

    scan_shift: PASS: 64 chains, longest 391 flops, every pattern shifted through
    check_floorplan: top: 64 chains, 6241 flops, longest 391
    mode func FF hold: worst slack -14.8 ps, TNS -299.8 ps, 36 failing endpoints
    flat_timing: FAIL
    checks: FAIL

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, RTL and final netlists
     - pass, no unknown control output
   * - scan shift
     - pass: partition 12 chains of 298 flops; top 64 chains, the top's own 16 at 376 to 391 flops, every pattern shifted through every chain
   * - check-targets
     - pass: partition utilization 53.2%; SLVT 0% at both levels; every register file path at least +475.7 ps into and +867.9 ps out of the macros at SS (estimates)
   * - check-floorplan
     - pass at both levels: channels 8.64 um, spine 24.19 um, longest chain 391
   * - flat timing
     - setup passes in every mode (+12.5 ps at SS, +101.1 ps at FF), and hold at SS (+20.3 ps); hold at FF misses by 14.8 ps on 36 top-to-partition inputs of ``u_tracker_sw`` in func, shift and mbist (``signoff/pending``); skew top to partition +85.7 ps at SS and +62.1 ps at FF
   * - drop over both levels
     - pass: VDD 1.855%, VSS 1.853% at the partitions, against 3%

Release run 1.1, partition run 9 and top run 10
-----------------------------------------------

``make signoff`` of the release run (Release 1.1) ran the checks on the final
databases that it had built from an empty folder at ``69aaeb3``. Every check
passed::

    four_state: PASS
    scan_shift: PASS: 12 chains, longest 298 flops, every pattern shifted through
    scan_shift: PASS: 64 chains, longest 391 flops, every pattern shifted through
    check_targets: PASS
    check_floorplan: tracker: PASS
    check_floorplan: top: PASS
    mode func FF hold: worst slack 4.6 ps, TNS 0.0 ps, 0 failing endpoints
    flat_timing: PASS
    ir_levels: PASS: 2 supply nets
    checks: PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, RTL and final netlists
     - pass, no unknown control output
   * - scan shift
     - pass: partition 12 chains of 298 flops; top 64 chains, the longest 391 flops, every pattern shifted through every chain
   * - check-targets
     - pass: partition utilization 53.2%; SLVT 0% at both levels; every register file path at least +475.7 ps into and +867.9 ps out of the macros at SS (estimates)
   * - check-floorplan
     - pass at both levels: channels 8.64 um, spine 24.19 um, longest chain 391
   * - flat timing
     - pass in func, shift and mbist: setup +13.2 ps at SS and +101.1 ps at FF, hold +22.7 ps at SS and +4.6 ps at FF; skew top to partition +56.6 ps at SS and +37.4 ps at FF, partition to top -49.5 and -32.3 ps
   * - drop over both levels
     - pass: VDD 1.855%, VSS 1.853% at the partitions, against 3%

The hold miss of release 1.0 (-14.8 ps at FF into ``u_tracker_sw``) is closed
at its cause (Top from placement to GDS, Tenth run).

Release 1.2 build
-----------------

The checks ran on the final databases of the release 1.2 build: the
partition of the clean build at ``2bc11ed`` and the top whose ECO stage and
final set were rebuilt at ``57e875c`` (Power and area recovery, Spare flop
clocks at the top). Every part passed::

    four_state: PASS
    scan_shift: PASS: 12 chains, longest 300 flops, every pattern shifted through
    scan_shift: PASS: 64 chains, longest 393 flops, every pattern shifted through
    check_targets: PASS
    check_floorplan: tracker: PASS
    check_floorplan: top: PASS
    mode func FF hold: worst slack 2.6 ps, TNS 0.0 ps, 0 failing endpoints
    flat_timing: PASS
    ir_levels: PASS: 2 supply nets
    clock_pin_transition: PASS, every partition clock pin at SS, TT, FF within the transition of constraints/act_tracker_views.sdc

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, RTL and final netlists
     - pass, no unknown control output
   * - scan shift
     - pass: partition 12 chains of at most 300 flops; top 64 chains, the longest 393 flops, every pattern shifted through every chain
   * - check-targets
     - pass: partition utilization 53.4%; SLVT 0% at both levels; every register file path at least +484.8 ps into and +868.2 ps out of the macros at SS (estimates)
   * - check-floorplan
     - pass at both levels: channels 8.64 um, spine 24.19 um, longest chain 393; spares 240 cells in 20 groups (0.93%) in the partition and 492 in 41 groups (1.07%) at the top, every point of the standard-cell area within 16.7 and 18.1 um of a spare of each kind
   * - flat timing
     - pass in func, shift and mbist: setup +8.6 ps at SS and +98.8 ps at FF, hold +5.5 ps at SS and +2.6 ps at FF; skew top to partition +60.4 ps at SS and +37.5 ps at FF, partition to top -52.9 and -30.5 ps
   * - drop over both levels
     - pass: VDD 1.047%, VSS 1.019% at the partitions, against 3%
   * - clock pin transition
     - pass: delivered 18.4 to 19.6 ps at SS against the views' 21 ps

Flush count change
------------------

The checks ran on the final databases of the flush count change's layout:
the partition of the release 1.2 build from an empty folder at ``ea09179``
and the top built at ``09c595b`` (Pambiche-ACT run records, Flush count
change). Two parts failed, both on the top's chain length::

    four_state: PASS
    scan_shift: PASS: 12 chains, longest 300 flops, every pattern shifted through
    scan_shift: FAIL: 15 problems in 64 chains
    check_targets: PASS
    check_floorplan: tracker: PASS
    check_floorplan: top: FAIL chain from scan_in[48] holds 405 flops, over 400
    flat_timing: PASS
    ir_levels: PASS: 2 supply nets
    clock_pin_transition: PASS, every partition clock pin at SS, TT, FF within the transition of constraints/act_tracker_views.sdc

Flat timing met setup by +11.5 ps at SS and +106.7 ps at FF and hold by +8.4
ps at SS and +4.1 ps at FF in every mode. The drop over both levels was
0.980% VDD and 1.115% VSS, with the top's feed points regenerated from its
grid. abstract-timing found no group of 120 better in the views (1.9 to 5.6
ps worse at SS and 2.7 to 5.0 ps at FF, the functional BIST inputs far
worse), and one output pin 0.3 ps better in setup at FF. top-views-timing, on the top's views
written at ``30ac430``, found a check or arc for every port that flat timing
times and failed on 360 figures that read better in the views: hold from
``scan_in[0]`` to ``scan_in[23]`` by up to 13.0 ps at SS, setup to their
``scan_out`` by up to 7.8 ps, and setup to ``cpl_data`` by up to 5.3 ps at FF
and 3.0 ps at SS.

Seventeen-chain layout
----------------------

The checks ran on the final databases of the seventeen-chain layout: the
same partition and the top finished by ``make -j2 THREADS=8 signoff`` at
``a2d57d9`` (Pambiche-ACT run records, Flush count change). Every check of
``make checks`` passed::

    four_state: PASS
    scan_shift: PASS: 12 chains, longest 300 flops, every pattern shifted through
    scan_shift: PASS: 65 chains, longest 381 flops, every pattern shifted through
    check_targets: PASS
    check_floorplan: tracker: PASS
    check_floorplan: top: PASS
    flat_timing: PASS
    ir_levels: PASS: 2 supply nets
    clock_pin_transition: PASS, every partition clock pin at SS, TT, FF within the transition of constraints/act_tracker_views.sdc
    checks: PASS

Flat timing met setup by +12.7 ps at SS and hold by +9.4 ps at SS and +4.5
ps at FF in every mode. The drop over both levels was 0.980% VDD and 1.115%
VSS. abstract-timing found no group and no pin better in the views (1.1 to
5.9 ps worse at SS and 2.4 to 5.2 ps at FF, the functional BIST inputs far
worse). top-views-timing, on the views that ``make views-top`` wrote from
this top, found a check or arc for every port that flat timing times and
failed on 382 figures that read better in the views: hold from
``scan_in[0]`` to ``scan_in[23]`` by up to 12.5 ps at SS, setup to their
``scan_out`` by up to 8.0 ps at FF, and setup to ``cpl_data`` by up to 3.6 ps
at FF and 1.5 ps at SS. ``scripts/hold_buffers.py`` counted 1,452 hold
buffers in the top, against 600.

Not yet checked
---------------

The clock latency and skew figures have no limit in the specification and
are printed only. The flat timing script times the divider's clock gate in
shift mode as the sign-off command does (``7992e09``, Flat timing and the
partition's hold buffers).
