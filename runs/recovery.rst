Power and area recovery
=======================

Release 1.1 draws 157.3 mW on the workload, of which the 18 register files
take 117 mW by an estimate from their typical-only model and the 1.8 mW that
the power grid assumes for each. The standard cells of the four partitions and
the top take 40.1 mW. Flip-flops and the clock tree draw more than four fifths
of that. Hold buffers are 6.0% of the partition's standard cells by count and 3.9%
of the top's, but draw only 1 to 1.5% of the standard-cell power. The figures
below are the reference against which release 1.2 is measured, with the same
scripts.

Release 1.1 as measured
-----------------------

The release 1.1 databases were rebuilt at commit ``1080521`` in a separate
checkout with an empty build folder, by
``make final-tracker views-tracker final-top views-top THREADS=8`` (243 min,
exit status 0). The sign-off power group then ran on the final databases of
each level, with both output folders side by side, so that the top's run found
the partition's run and counted each partition with its power::

    signoff run signoff/act_tracker.toml --only power,lvs,placement --out OUT/power_tracker -j 3
    signoff run signoff/act_top.toml --only power,placement --out OUT/power_top -j 3

The top's power check takes a partition's power from an earlier run of the
partition that holds the digest of the partition's GDS. A run of the power
group alone does not read the GDS, so the partition's run includes the lvs
group for that. The placement group gives the standard-cell area that the area
script is checked against. The scripts then read the two runs and the final
databases::

    python3 scripts/power_breakdown.py OUT/power_tracker
    python3 scripts/power_breakdown.py OUT/power_top
    openroad -python -exit scripts/area_by_kind.py tracker build/tracker/final/act_tracker.odb OUT/power_tracker
    openroad -python -exit scripts/area_by_kind.py top build/top/final/act_top.odb OUT/power_top
    openroad -python -exit scripts/hold_buffers.py tracker build/tracker/final/act_tracker.odb
    openroad -python -exit scripts/hold_buffers.py top build/top/final/act_top.odb

The rebuild reproduced the release. Its power, cell area and hold buffer counts
equal those of the release run of 1.1 at both levels. Power is that of the
``func`` mode at the SS corner on the bench's ``+test=workload`` run, as the
locked limits set it. In the table, "power group" is the sign-off power group
of the release 1.1 rebuild at ``1080521``, with its instance table summed by
``scripts/power_breakdown.py``. "Area script" is ``scripts/area_by_kind.py``
on the rebuilt final database, with the power group's instance table for its
power column, and "hold script" is ``scripts/hold_buffers.py`` on the same
database. Figures marked (est.) rest on the register files' typical-only model
and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - act_tracker
     - act_top
     - Source
   * - Power on the workload, total
     - 33.146 mW (est.)
     - 157.293 mW (est.)
     - power group
   * - Clock power
     - 2.487 mW
     - 4.628 mW
     - power group
   * - Sequential power
     - 3.373 mW
     - 5.651 mW
     - power group
   * - Combinational power
     - 1.250 mW
     - 1.420 mW
     - power group
   * - Macro power (register files, and at the top the partitions)
     - 26.035 mW (est.)
     - 145.594 mW (est.)
     - power group
   * - Leakage power of the instance table
     - 0.850 mW (est.)
     - 0.850 mW (est.)
     - power group
   * - Internal power of the instance table
     - 23.350 mW (est.)
     - 17.614 mW (est.)
     - power group
   * - Switching power of the instance table
     - 1.746 mW (est.)
     - 2.647 mW (est.)
     - power group
   * - Standard-cell power (total less macro)
     - 7.110 mW
     - 11.699 mW
     - power group
   * - Power by module, each partition
     - n/a
     - 33.146 mW each (est.)
     - power group
   * - Power by module, each register file with its collar
     - 6.510 to 6.512 mW each (est.)
     - 6.508 and 6.509 mW (est.)
     - power group
   * - Power by module, the level's own cells
     - 3.005 mW
     - 4.974 mW
     - power group
   * - Power by module, ``u_bank0`` and ``u_bank1``
     - 2.033 and 2.031 mW
     - n/a
     - power group
   * - Power by module, ``u_mbist``
     - 0.032 mW
     - 0.140 mW
     - power group
   * - Power by module, ``u_retire``
     - n/a
     - 2.162 mW
     - power group
   * - Power by module, ``u_flush``
     - n/a
     - 1.762 mW
     - power group
   * - Power by module, ``u_ingress``
     - n/a
     - 0.948 mW
     - power group
   * - Power by module, ``u_fold_hi`` and ``u_fold_lo``
     - n/a
     - 0.732 and 0.731 mW
     - power group
   * - Power by module, ``u_axi_regs``
     - n/a
     - 0.241 mW
     - power group
   * - Power by module, ``u_clock_div``
     - n/a
     - 0.003 mW
     - power group
   * - Standard-cell power, logic
     - 0.861 mW
     - 0.878 mW
     - area script, power group
   * - Standard-cell power, flip-flops
     - 3.373 mW
     - 5.651 mW
     - area script, power group
   * - Standard-cell power, clock tree
     - 2.487 mW
     - 4.628 mW
     - area script, power group
   * - Standard-cell power, hold buffers
     - 0.106 mW
     - 0.121 mW
     - area script, power group
   * - Standard-cell power, repair and port buffers
     - 0.283 mW
     - 0.421 mW
     - area script, power group
   * - Hold buffers, scan shift (SI)
     - 255
     - 662
     - hold script
   * - Hold buffers, macro or partition input
     - 742
     - 279
     - hold script
   * - Hold buffers, port input
     - 611
     - 447
     - hold script
   * - Hold buffers, register to register (D, SE)
     - 22
     - 433
     - hold script
   * - Hold buffers, other
     - 0
     - 0
     - hold script
   * - Hold buffers, total
     - 1,630
     - 1,821
     - hold script
   * - Area, logic
     - 1,936.2 um2 (19,969 cells)
     - 3,293.2 um2 (34,691 cells)
     - area script
   * - Area, flip-flops
     - 1,303.5 um2 (3,576 cells)
     - 2,274.8 um2 (6,241 cells)
     - area script
   * - Area, clock tree
     - 83.5 um2 (364 cells)
     - 159.8 um2 (698 cells)
     - area script
   * - Area, hold buffers
     - 118.8 um2 (1,630 cells)
     - 132.8 um2 (1,821 cells)
     - area script
   * - Area, repair and port buffers
     - 130.7 um2 (1,440 cells)
     - 265.2 um2 (2,900 cells)
     - area script
   * - Area, standard cells
     - 3,572.6 um2 (26,979 cells)
     - 6,125.8 um2 (46,351 cells)
     - area script, placement group
   * - Area, register files
     - 1,123.6 um2 (4)
     - 561.8 um2 (2)
     - area script
   * - Area, partitions
     - n/a
     - 36,429.0 um2 (4)
     - area script
   * - Area, taps
     - 44.8 um2 (1,536 cells)
     - 104.2 um2 (3,574 cells)
     - area script
   * - Area, fill and decap
     - 3,910.5 um2 (33,638 cells)
     - 11,920.6 um2 (75,230 cells)
     - area script

Power
~~~~~

The power check counts each register file with the power of its Liberty model
and adds the 1.8 mW that ``power.macro_mw`` gives it in the locked limits. The
model is typical only, so every figure that holds the register files is an
estimate. Each register file draws 4.71 mW by its model, 6.51 mW with the
addition. The top counts each partition with the 33.146 mW of the partition's
run. Leakage, internal and switching power are sums of the power group's
instance table, ``power/instances.tsv``, so they leave out both additions.
The glitch power is left out at both levels, because the activity comes from a
gate-level run without cell delays.

Power by module sums the instance table by the first level of the hierarchy
in the instance names, and gives each register file and partition a row of its
own. The tools name most of the cells that they add without a module, so the
level's own row holds the whole clock tree (2.487 mW of the partition's
3.005 mW and 4.627 mW of the top's 4.974 mW) and most of the repair and hold
buffers, besides the registers of the level's top module. Yosys flattened the BIST
controllers and kept their prefix only on their flip-flop names, so the rest
of their logic is counted in the level's own row as well. Within each bank
the event queue (``u_queue``) draws 0.71 mW and the output queue
(``u_out_queue``) 0.23 mW (``scripts/power_breakdown.py --depth 2``). The
module sums equal the check's total, and the standard cells' sums equal its
total less macro power, which the script checks.

Standard-cell power by kind is the instance table's power of each cell that
the area script puts in that kind. The clock tree kind equals the check's
clock figure and the flip-flops its sequential figure at both levels, and the
logic, hold and repair kinds together equal its combinational figure.

Cell kinds
~~~~~~~~~~

``scripts/area_by_kind.py`` takes each instance's area from its master and
puts it in one kind, in the order below. Its standard-cell sum equals the
placement group's ``cell_area_um2`` at both levels, which the script checks.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - Partitions, register files
     - instances of a LEF block, ``act_tracker`` or the register file
   * - Taps
     - cells of LEF class CORE WELLTAP, row ends included
   * - Fill and decap
     - other cells with no signal pin (``FILLER*``, ``DECAP*``)
   * - Hold buffers
     - cells named ``hold<n>``, by the pattern of ``scripts/hold_buffers.py``
   * - Clock tree
     - the clock gate, cells named ``clkbuf_*`` or ``clkload<n>``, and any buffer or inverter that drives a net marked as a clock
   * - Repair and port buffers
     - buffers and inverters named ``place<n>``, ``wire<n>``, ``fanout<n>``, ``load_slew<n>``, ``split<n>``, ``rebuffer<n>``, ``input<n>``, ``output<n>``, ``scan_in_<n>__buffer`` or ``scan_out_<n>__buffer``, and buffers named ``clone<n>``
   * - Flip-flops
     - masters that ``scripts/hold_buffers.py`` takes as sequential (every one is SDFHx1)
   * - Logic
     - the rest: gates, inverters, tie cells and cloned gates

The clock tree holds the tree that clock tree synthesis built, its dummy loads,
the buffers that the flow's own scripts add for the register file clock pins
and the partition clock pins, the top's delay chains, two ``wire<n>`` buffers
that repair put on clock nets at the top, and the top's one clock gate
(ICGx1). A buffer under any other name than Yosys's ``_<n>_`` fails the
script, so that a new naming is classified by hand. By the ECO stage's list of
the cells that it added, 21 of the top's hold buffers and three slew buffers
(``wire8500``, ``load_slew8498``, ``load_slew8499``) come from the ECO, and
the slew buffers count with the repair buffers.

Hold buffers
~~~~~~~~~~~~

The partition's classes equal those recorded for release 1.1 (Partition from
placement to GDS, Ninth run rebuilt, and the partition's signing run). The top's buffers are classified here for the first time::

    hold_buffers: act_top in build/top/final/act_top.odb
    hold buffers: 1821, 1821 BUFx2_ASAP7_75t_L
    class                         buffers  through logic  endpoints
    scan shift (SI)                   662              0        440
    macro or partition input          279            166        160
    port input                        447            441        223
    register to register (D, SE)      433            298        321
    other                               0              0          0
    total                            1821            905       1029
    2 buffers reach sinks of more than one class and are counted once, in the first class of the table

No hold buffer at the top reaches a partition pin. The 279 at macro inputs
serve the two target-count register files, and 217 of them reach the write
data.

Tool lines
~~~~~~~~~~

From the power group, partition and top::

    PASS  power        3 of 3 items passed, 349 s
            note: the power of fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: die_area_um2=9107.3 core_area_um2=8919.7 cell_area_um2=3572.6 power_mw=33.146
    PASS  power        3 of 3 items passed, 327 s
            note: each act_tracker counts with the 33.15 mW of its own run
    figures: die_area_um2=57719 core_area_um2=56790 cell_area_um2=6125.8 power_mw=157.29

From the area script on the top::

    kind                      cells   area um2   share   power mW   share
    flip-flops                 6241     2274.8   37.1%      5.651   48.3%
    clock tree                  698      159.8    2.6%      4.628   39.6%
    hold buffers               1821      132.8    2.2%      0.121    1.0%
    standard cells            46351     6125.8  100.0%     11.699  100.0%
    the placement check gives 6125.8 um2 of standard cells

What was not measured
~~~~~~~~~~~~~~~~~~~~~

* The register files' power has no model beyond Liberty's typical figures
  and the assumed 1.8 mW, so their share is an estimate.
* The clock tree's power cannot be shared out among the modules that it
  clocks from the instance table, because its cells carry no module name.
* The top's instance table sees each partition as one block, so the top's
  kind and module figures cover the top's own cells only. The partitions' cells
  are in the partition's columns, once for one copy.
* Glitch power is not counted.

Plan
----

The plan below was written from the release 1.1 figures above before the
first release 1.2 run.

Power. The register files take 26.0 of the partition's 33.1 mW. Their
Liberty charges each clock pin 1.345 pJ on each edge whatever the enables
are, which at 850 MHz is 2.29 mW a pin and 18.3 mW for the partition's eight
pins, while a bank reads and writes one row in about three cycles on the
workload. Gating each pin with its port's enable therefore removes most of
that figure, an estimate of 11 to 13 mW a partition (a third or more of its
power), and the top gains the same on each partition and about 3 mW on its two
target macros. This is the one RTL change, and it alone is expected to meet
the 20% at both levels. No other RTL change is planned: the clock network
(2.5 mW), the sequential cells (3.4 mW) and the combinational cells (1.3 mW)
of the partition together weigh less than the saving, and gating wide
registers would add gates to the clock tree that the tree builder balances
coarsely.

Hold buffers. The three partition classes are fixed at their causes in this
order:

* port inputs: the flow's constraints take the partition's minimum input
  delay of 20 ps from the same line as sign-off's, in every mode;
* register file inputs: the register files' clock gates hang on a branch of
  their own, whose tap is chosen by measured arrival so that the register
  file clock pins arrive 40 ps ahead of the mean flip-flop arrival at SS, and
  the gates are sized up to drive the 25 fF pins;
* scan shift: kept unless the first two leave the partition above 500, with
  its paths and the reason recorded.

The top's buffers are fixed class by class from the classification above, and
its target macros get the same branch as the partition's.

Spare cells, the new outline and the views follow in that order, since the
outline is derived from the cell area that the first three leave.

Partition trial runs
--------------------

Three trial runs of the partition, each to global routing in the
development build folder, judged the hold and clock changes before the
release build. They were built from working trees, so they name the commit
they started from.

The first (from ``833a87f``, with an earlier version of the spare cell
script and release 1.1's outline of 105.408 x 86.400 um) hung the register
file gates on their own branch and repaired hold against the 20 ps input
budget. The flow's clock tree stage placed the register file clock pins at
151.0 to 182.4 ps for a target of 158.6 ps, against a mean flop arrival of
198.6 ps at SS::

    [INFO FLW-0931] u_bank0_state.u_sram/u_macro: gates on clkbuf_u_bank0_state_u_sram_u_macro from clknet_0_clk, clock pins at 158.5 ps for a target of 158.6 ps
    [INFO FLW-0931] u_bank1_state.u_sram/u_macro: gates on clkbuf_u_bank1_state_u_sram_u_macro from clknet_0_clk, clock pins at 182.4 ps for a target of 158.6 ps
    [INFO RSZ-0032] Inserted 439 hold buffers.

Bank 1's column stands at the east edge, farthest from the root, and its
branch is the longest. With placement parasitics at SS, hold into the
register files' write data read +49.2 ps without a buffer, setup into the
register files +511.2 ps, out of them +875.6 ps, and into the gates' enables
+697.6 ps. The gated clock pins read 58.1 ps of transition at SS. Global
routing added 35 hold buffers and ended without overflow (M2 at 39.7%), with
setup at -26.9 ps after repair, where the same stage of the release 1.1
rebuild read -22.2 ps.

The second (from ``866bb23``, on the outline of 103.680 x 86.400 um derived
from the first run's growth) also ordered every chain by clock arrival after
the tree. Its repair after the tree started at -80.0 ps on 596 endpoints and
was stopped after 1,400 iterations at -10.5 ps. The clock tree stage was run
again from its placement twice, without repair: without the ordering the worst
path was ``bist_mode`` and ``scan_en`` into the register file gates, at -27.7
ps and -2,222 ps of TNS; with the chains sorted in windows of 32 flops TNS was
-9,162 ps, on the paths from the ECC decode into the handle flags, whose
launching flops now drove scan inputs across their strip. The ordering was
withdrawn (``a02bee9``), and the flow's constraints leave the two test pins'
setup into the gates out, since every sign-off mode holds them constant.

The third (from ``a02bee9`` with the spare cells of ``4d583db``) is the
configuration of the release build:

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Hold buffers after the tree
     - Added at global route
     - Setup after the tree's repair
     - Setup after global route's repair
   * - release 1.1 rebuild
     - 105.408 x 86.400
     - 1,605
     - 25
     - not read
     - -22.2 ps
   * - trial 1
     - 105.408 x 86.400
     - 439 (scan 219, port 220, register file 0)
     - 35
     - +0.8 ps
     - -26.9 ps
   * - trial 2
     - 103.680 x 86.400
     - stopped in repair
     -
     - -10.5 ps when stopped
     -
   * - trial 3
     - 103.680 x 86.400
     - 404 (scan 174, port 229, register file 1)
     - 29
     - +1.5 ps
     - -0.7 ps

Release 1.2 build
-----------------

The release build runs in a checkout of its own with an empty build folder.
The partition was built to its final database at ``9a205dc`` by
``make final-tracker THREADS=8`` (56 min), and the checkout was then moved to
``ebad1a3``, which changes only the views script, its own check and records,
so no stage of the partition ran again and its views were written by the new
script. The partition's stages repeated the third trial exactly (404 hold
buffers after the tree, the same FLW-0931 lines). ``signoff run
signoff/act_tracker.toml`` on it gave::

    FAIL  record       15 of 17 items passed, 0 s
            fail power_mw: 20.256, recorded as 33.146 (within 0.663)
            fail wire_length_um: 1.2446e+05, recorded as 1.2751e+05 (within 2.55e+03)
    SIGNOFF FAIL act_tracker (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed, gatesim, equiv, rtl, structure, slack,
clocks, electrical, drc and lvs among them. The record check compares the
run's main figures with ``runs/signoff.csv`` of release 1.1, and power and
wire length moved by design. ``signoff run signoff/act_tracker.toml --record``
on the same database then wrote the partition's rows of ``runs/signoff.csv``
and gave::

    SIGNOFF PASS act_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The partition of release 1.2 is therefore signed off at its own level on that
build, but not as part of a ``make signoff`` of both levels, and its
``--release`` run was not made.

The top's first clock tree stage stopped in repair with
``[ERROR EST-0104] inconsistent parasitics state``, because the register file
branches were added after the last parasitic estimate and before repair. The
stage now legalizes the branch buffers and estimates again (``2bdba47``), and
the top was started again from its clock tree. In that stage the two target
macros' branches came out at 384.9 ps and 492.1 ps for a target of 396.7 ps
(the top's flops at 436.7 ps): the second pass of the tap choice moved
``u_target_hi`` to a tap whose branch was longer than the first one measured,
and the choice is not checked again. This is open.

The restarted stage's repair then read -110.4 ps on 1,691 endpoints, the worst
at ``u_tracker_se/bist_mode``::

    1100* |       2 |      95 |       17 |      2 |     2 |    +0.0% | -110.375 |   -85236.6 |    -3870.2 |   1691 | u_tracker_se/bist_mode

The partition's views are written without case analysis, so they carry a
setup budget from ``bist_mode`` into the partition's register file gates,
which are clocked ahead of the flops, and the top's flow constraints time the
pin at the functional period. Every sign-off mode holds ``bist_mode``
constant, so the top's flow constraints now leave its setup out, as they did
for the scan enable (``852c0fa``). That change is in the top's synthesis
stamp, so the top was started again from synthesis.

The third attempt's clock tree stage placed the target macros' clock pins at
358.6 and 443.4 ps for a target of 377.2 ps. Its setup repair started at
-144.8 ps on 1,276 endpoints, the worst at the ``axi_phase`` output and the
toggle register ``u_clock_div.axi_phase`` behind it, and inserted 2,881 hold
buffers, against 1,638 to 1,977 after the tree in the routed runs of release
1.1, with setup still at -161.7 ps at the same register::

    [INFO RSZ-0094] Found 1276 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 2881 hold buffers.

The build was stopped there, and the cause was traced from that stage's
database in the trials below.

Top clock tree trials
---------------------

Each trial ran the top's clock tree stage alone (``do-cts`` of the flow with
``flow/top/route.mk``, 6 threads) from the placement of the third attempt,
in a scratch folder, with the partition's release views.

Timed at SS alone on the third attempt's database, 1,276 setup endpoints
failed, most of them in the retire queues and the flush slot requests. Their
launching flops hung below ``clkbuf_2_0_0_clk_regs``, whose next stage took
103.5 ps where its neighbours took 38 to 48 ps, and the capture flops 150 ps
earlier elsewhere in the tree. The tap choice of the register file branches
had hung ``u_target_hi``'s branch on that level-2 net, whose driver stood at
(105.7, 65.3) um and the branch buffer at (64.8, 228.4) um. The 200 um wire
loaded a quarter of the tree. The choice took any tree net by its arrival
alone.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup after the tree's repair
     - Hold buffers after the tree
     - By class: scan, register file or partition, port, register to register
   * - third attempt
     - none
     - -161.7 ps at ``axi_phase``, 1,276 endpoints at the start
     - 2,881
     - not classified
   * - 1
     - register file taps only on nets whose sinks all lie within 40 um of a
       target register file
     - -69.3 ps at ``axi_phase`` alone, 294 endpoints at the start
     - 2,145
     - 982, 138, 605, 420
   * - 2
     - as 1, and the flow's constraints leave hold from ``axi_clk`` to
       ``core_clk`` out, as they did the other way
     - -69.3 ps at ``axi_phase`` alone
     - 1,783
     - 737, 138, 605, 303
   * - 3
     - as 2, with the flow's hold margin at 5 ps in place of 10
     - -69.3 ps at ``axi_phase`` alone
     - 1,170
     - not classified

The ``axi_phase`` path is the one that release 1.1's tree stage also ended
on (-68.3 ps), a divided clock timed with both corners in one session, which
sign-off does not read. In trial 1 the register file branches hung on
``clknet_4_10_0_clk_regs`` and their clock pins came out at 428.5 and 434.1
ps, 11 to 17 ps after the mean flop arrival of 417.2 ps, where 40 ps ahead
was asked. No net near the target macros arrives early enough for that, and
the register file class fell from 279 buffers in release 1.1 to 138, not to
zero.

Trial 1's hold buffers, each timed alone at FF and at SS on the same
database, had FF as the worse corner everywhere. An ``axi_clk`` to ``core_clk``
scan link carried 8 buffers and read +85.6 ps at FF alone: with both corners
loaded, ``axi_clk`` takes a latency up to its gate from the other corner,
the same misreading for which the other direction was already left out.
Trial 2 leaves it to the ECO stage, which repairs hold as sign-off times it,
one mode and corner a session. Both changes are in ``7bb0c82``.

The port class is hold from the event inputs, whose minimum input delay of 0
ps stands at the mean flop arrival. On trial 2's database the inputs
``tx_data``, ``rx_data`` and ``rt_data`` read -1.8 to +4.3 ps on average at FF
alone after repair, so those buffers are needed by the budgets as they stand.

Timed at FF alone with the flow's constraints and placement parasitics, trial
2's database had 158 endpoints below 0 ps (worst -14.3 ps) and trial 3's had
352 (worst -18.7 ps). The flow's two-corner sessions read the event inputs'
budgets against a later mean arrival than FF alone does, so both leave
repairs to the ECO stage, and trial 3 more than twice as many. The release
build keeps the margin of 10 ps (trial 2), because the ECO stage's routing
time grows with the number of nets it touches. Trial 3 shows that about 600
of the top's buffers buy the margin between 5 and 10 ps.

Before and after
----------------

Figures are from the sign-off power group and placement check, the timing
groups, and the scripts above, on the final databases. Register file and total
power rest on the typical-only model and the 1.8 mW per register file of the
limits, and are estimates.

.. list-table::
   :header-rows: 1

   * - Partition
     - Release 1.1 (rebuild at ``1080521``)
     - Release 1.2 build
     - Change
   * - Power on the workload, total (estimate)
     - 33.146 mW
     - 20.256 mW
     - -38.9%
   * - Register files (estimate)
     - 26.035 mW
     - 13.200 mW
     - -49.3%
   * - Clock network
     - 2.487 mW
     - 2.487 mW
     - 0
   * - Sequential cells
     - 3.373 mW
     - 3.390 mW
     - +0.5%
   * - Combinational cells
     - 1.250 mW
     - 1.179 mW
     - -5.7%
   * - Internal, switching, leakage (instance table)
     - 23.350, 1.746, 0.850 mW
     - 10.531, 1.686, 0.840 mW
     -
   * - Standard-cell power (total less register files)
     - 7.110 mW
     - 7.056 mW
     - -0.8%
   * - Hold buffers: scan shift, register file or partition input, port input, register to register
     - 255, 742, 611, 22 (1,630)
     - 196, 1, 236, 0 (433)
     - -73%
   * - Cell area: logic, flip-flops, clock tree, hold, repair, spare
     - 1,936.2, 1,303.5, 83.5, 118.8, 130.7, none (3,572.6 um2)
     - 1,934.1, 1,303.5, 88.6, 31.6, 125.9, 28.3 (3,511.9 um2)
     - -1.7%
   * - Synthesized cells
     - 25,213
     - 25,235
     - +22 (the register file gates and their enables)
   * - Outline
     - 105.408 x 86.400 um (9,107.3 um2)
     - 103.680 x 86.400 um (8,958.0 um2)
     - -1.6%
   * - Utilization (standard cells, taps and register files over the core)
     - 53.2%
     - 53.4% (from the placement check's areas, not the own check)
     -
   * - Setup at SS, worst mode (sign-off)
     - +13.2 ps
     - +27.8 ps
     -
   * - Hold, worst mode and corner (sign-off)
     - +4.8 ps
     - +4.8 ps
     -

The partition's power falls by 38.9%, against the 20% asked. The whole fall is
in the register files, whose clock pins now toggle only at an access. Of the
13.2 mW that remain, 7.2 mW is the fixed 1.8 mW a register file that the
limits add. The standard cells are unchanged, as planned: the clock network
gained the branch buffers and gates and lost nothing.

The top's figures of release 1.2 are not measured, because its build had not
reached its final database when this record was written. Its expected power,
with each partition at 20.256 mW and the rest as in release 1.1, is about 105
mW against 157.3 mW, an estimate that leaves out the target macros' own
gating.

What failed or is open
----------------------

* Ordering the scan chains by clock arrival (partition trial 2): withdrawn for
  its setup cost. The scan shift class stays at 196 buffers in the partition,
  paths from one flop's QN to the next one's SI whose capture clock is later
  than its launch, or within the flow's 10 ps hold margin.
* The port input class stays at 236 buffers in the partition. They repair the
  lane inputs against the 20 ps minimum input delay that sign-off also uses,
  with the flow's 10 ps margin, and flat timing across the levels reads the
  same paths from the top's registers.
* The top: stopped in its clock tree stage (above). Its hold buffers by class, power, area, outline
  check, setup and hold, the flat timing across both levels, the own checks,
  ``--release`` at both levels, the hand-off views and their abstract-timing
  table were not measured at that point. They are in Release 1.2 of the top,
  below.
* The branch of ``u_target_hi`` at the top came out 55 ps after the top's
  flops, where its target was 40 ps ahead (above).

Release 1.2 clean build
-----------------------

``make -j2 THREADS=8 signoff`` ran in a checkout of ``2bc11ed`` with an empty
build folder (the partition's stages started at ``b4af3b0``, whose partition
inputs equal those of ``2bc11ed``), in 241 min, and exited with status 2. The
partition repeated the release partition build exactly (same netlist and
SPEF).

* Partition: **SIGNOFF PASS**, 29 passed, record included. ``--record`` and
  ``--release`` on the same databases also gave SIGNOFF PASS.
* Top: SIGNOFF FAIL, 28 passed, failed clocks and record. Clocks: 116.55 ps of
  clock transition at TT on ``spare_20_flop_0/CLK`` (2 of 6,282 pins over 60
  ps), a spare flop in the channel between the east partitions that the tree
  builder hung on a level-6 net 90 um away. Record: power 98.338 mW against
  157.29 mW of release 1.1 (-37.5%), moved by design.
* Own checks: four-state, scan-shift (64 chains, longest 393), check-floorplan,
  flat-timing, ir-levels and clock-pins passed. check-targets failed on 12
  missing mbist macro paths, because OpenSTA passes no edge through a clock gate
  whose enable the mode holds high; the script now times with a copy of the
  sequential Liberty without that condition, as the ECO stage does, and then
  passed on the same databases (every macro path above 484 ps).
* Top, final: setup +8.6 ps at SS, hold +2.6 ps at FF (+5.5 ps at SS), routed
  with 0 router markers; the ECO added 66 cells. Flat timing across both
  levels: setup +8.6 ps (SS), hold +5.5 ps (SS) and +2.6 ps (FF) in every mode.
* Top power by kind (sign-off power group): clock 4.652, sequential 5.688,
  combinational 1.415, macro 86.583 (estimate), standard cells 11.755 mW.
* Top hold buffers: 1,641 (scan 799, macro or partition input 303, port 365,
  register to register 174), against 1,821 in release 1.1 and the 600 asked.
  The partition inputs ``lane_rx_data`` and ``lane_tx_data`` take 128 of them,
  which the new views' input margins ask for.
* Top cell area 6,148.3 um2, die 233.280 x 243.810 um.
* A trial that took the spare flops off the tree and put each on its nearest
  leaf net (from the clean build's placement) left one 102.3 um from its driver
  and 1,739 hold buffers after the tree, against 1,468; it was not taken.
* abstract-timing: 14 of 120 boundary groups read up to 9.7 ps better in the
  views than flat, all bist and scan groups. The table in the documentation is
  not regenerated.

Spare flop clocks at the top
----------------------------

Six of the top's 41 spare flip-flops lay more than 30 um from the driver of
their clock net on the final database of the clean build, because their groups
stand in the channels between the partitions and along the north strip, where
no design register lies. The worst, ``spare_20_flop_0``, sat 93 um from a
level-6 buffer at (130.4, 131.6) and read 116.5 ps of clock transition at TT,
``spare_40_flop_0`` 63.0 ps (76 um) and ``spare_39_flop_0`` 58.6 ps (51 um).
The ECO stage now gives each spare flip-flop more than 30 um from its clock
driver a ``BUFx4_ASAP7_75t_L`` of its own halfway (``flow/top/eco_clock.tcl``),
before the slew and hold sessions, which then time the moved edges in every
mode. ``make final-top`` at ``4a128e0`` reran the ECO stage from the clean
build's routed database (54 min on 8 threads) and added 73 cells: the six
clock buffers, 5 slew repairs and 62 hold buffers in the functional mode. The
worst spare clock transition at TT fell to 27.5 ps (``spare_12_flop_0``, on a
leaf net 7.8 um away), and the buffered flops read 15.6 to 24.7 ps. Setup at
SS stayed at +8.6 ps and hold at FF at +2.6 ps, and routing ended with 0
markers. The ECO stage was then run again at ``57e875c``, where only a comment
of the script had changed, and gave the same cells and figures.

Release 1.2 of the top
----------------------

The top's final set is that of the ECO stage at ``57e875c`` above, on the
clean build's routed database. ``signoff run signoff/act_top.toml --record``
on it gave SIGNOFF PASS (29 passed, the record written), and
``--release`` @@RELEASE@@. The own checks ran on the same databases
(Pambiche-ACT run records, Own checks). Register file, partition and total
power rest on the typical-only model and are estimates.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.1 (rebuild at ``1080521``)
     - Release 1.2
     - Change
   * - Power on the workload, total (estimate)
     - 157.293 mW
     - 98.342 mW
     - -37.5%
   * - Partitions and register files (estimate)
     - 145.594 mW
     - 86.583 mW
     - -40.5%
   * - Clock network
     - 4.628 mW
     - 4.657 mW
     - +0.6%
   * - Sequential cells
     - 5.651 mW
     - 5.687 mW
     - +0.6%
   * - Combinational cells
     - 1.420 mW
     - 1.415 mW
     - -0.4%
   * - Internal, switching, leakage (instance table)
     - 17.614, 2.647, 0.850 mW
     - 10.201, 2.668, 0.847 mW
     - -
   * - Standard-cell power (total less macros)
     - 11.699 mW
     - 11.759 mW
     - +0.5%
   * - Hold buffers: scan shift, register file or partition input, port input, register to register
     - 662, 279, 447, 433 (1,821)
     - 800, 303, 365, 174 (1,642)
     - -9.8%
   * - Cell area: logic, flip-flops, clock tree, hold, repair, spare
     - 3,293.2, 2,274.8, 159.8, 132.8, 265.2, none (6,125.8 um2)
     - 3,279.2, 2,274.8, 162.6, 119.7, 254.0, 58.6 (6,149.0 um2)
     - +0.4%
   * - Synthesized cells
     - 43,484
     - 43,531
     - +47
   * - Die
     - 236.736 x 243.810 um (57,718.6 um2)
     - 233.280 x 243.810 um (56,876.0 um2)
     - -1.5%
   * - Utilization (sign-off placement group)
     - 76.1%
     - 76.2%
     - -
   * - Setup at SS, worst mode (sign-off)
     - +13.9 ps
     - +8.6 ps
     - -
   * - Hold, worst mode and corner (sign-off)
     - +2.2 ps (FF)
     - +2.6 ps (FF)
     - -
   * - Flat timing across both levels, setup at SS and hold at FF
     - +13.2, +4.6 ps
     - +8.6, +2.6 ps
     - -
   * - Clock transition at TT, worst register pin
     - 17.9 ps
     - 27.5 ps (a spare flip-flop)
     - -
   * - Static drop at the partitions, VDD (estimate)
     - 1.56%
     - 0.90%
     - -

The top's power falls by 37.5% against the 20% asked, all of it in the
partitions (20.256 mW each against 33.146 mW) and the two target register
files, whose clocks are now gated. The top's own standard cells stay at
11.8 mW. The spare cells' area counts the six clock buffers of the far spare
flip-flops, which carry the spares' names. The hold buffers fall by 179, and
miss the 600 asked (Targets and measured results in the README, and
``signoff/pending``). The die is 3.456 um narrower, with the partitions'
outline. Setup at SS is +8.6 ps against +13.9 ps, and met in every mode.

On the same databases ``make handoff`` wrote the release 1.2 views of both
levels, and ``make abstract-timing``, ``make port-budgets`` and
``make bist-map-final`` regenerated the views against flat timing table, the
port budget figures of the integration notes and the BIST and scan map. The
14 boundary groups that read better in the views than flat on the clean build
came from the reference of the port budgets, the mean clock arrival, which
took in the partitions' registers only in the flat session. With both sessions
on the top's own registers, as sign-off counts them, no group of 120 reads
better in the views (Pambiche-ACT partition views against flat timing).
