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
