Runs
====

One row for each run that decided something. Slack is at the slow corner
with 5% OCV and the locked uncertainty; hold is at the same corner until the
clock tree brings in the fast one. Placed figures use placement parasitics and
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Commit
     - Record
   * - queue depth trial
     - partition
     - synthesis (generic mapping)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,167 to 36,258 cells
     - ``9e59845``
     - Event queue depth
   * - place-tracker
     - partition
     - placement
     - +1.8
     - 0
     - +10.8
     - not routed
     - not run
     - 114.048 x 95.040 um, 53.6%
     - ``5d87067``
     - Placement of both levels
   * - place-top
     - top
     - placement
     - +9.8
     - 0
     - +23.8
     - not routed
     - not run
     - 254.016 x 244.350 um
     - ``5d87067``
     - Placement of both levels
   * - route-tracker, run 1
     - partition
     - global route (detailed route stopped, DRT-0255)
     - +0.3 (global route, slow and fast)
     - 0
     - +20 (margin)
     - 0
     - not run
     - 6,289 um2, 59%
     - ``714911c`` with the columns at 51.192 and 105.256 um
     - Partition from placement to GDS
   * - route-tracker, run 2
     - partition
     - global route (detailed route stopped, DRT-0206)
     - 0.0 (global route, slow and fast)
     - 0
     - +10 (margin)
     - 0
     - not run
     - 5,986 um2, 56%
     - ``714911c`` with the columns at 51.192 and 105.192 um
     - Partition from placement to GDS
   * - route-tracker, run 3
     - partition
     - global route (detailed route stopped, DRT-0255)
     - +1.9 (global route, slow and fast)
     - 0
     - +10 (margin)
     - 0
     - not run
     - 5,995 um2, 56%
     - ``714911c`` with the columns at 51.408 and 104.976 um
     - Partition from placement to GDS
   * - signoff act_tracker
     - partition
     - placement (no final database)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 35,728 synthesized cells
     - ``714911c``
     - Partition from placement to GDS
   * - route-tracker, run 4 (trial, pins 0.1 um long)
     - partition
     - detailed route, stopped after its second pass
     - +2.3 (global route, slow and fast)
     - 0
     - +10 (margin)
     - 0
     - 3,566 router markers after the second pass
     - 5,984 um2, 56%
     - ``30bf6c9`` with a run-time LEF on make's command line
     - Partition from placement to GDS
   * - route-tracker, run 5 (pins 0.1 um long, in the flow)
     - partition
     - detailed route, stopped after eight passes
     - not recorded
     - 0
     - +10 (margin)
     - 0
     - 2,365 router markers
     - not recorded
     - ``ac37a28``
     - Partition from placement to GDS
   * - final-tracker, run 6 (macros on the 2.16 um grid)
     - partition
     - GDS and views
     - +16.4 (SS, extracted)
     - 0
     - +5.5 (FF)
     - 0
     - 0 router markers; sign-off DRC clean
     - 4,826 um2 of cells
     - ``75d2bbf``
     - Partition from placement to GDS
   * - final-tracker, run 7 (frozen RTL)
     - partition
     - GDS and views, sign-off
     - +15.7 (SS, extracted)
     - 0
     - +1.1 (FF); -1.0 in shift before the input budget
     - 0
     - 0 router markers; sign-off DRC clean
     - 4,855 um2 of cells, 37,428 placed cells
     - ``8e19738``, signed with ``ce0b776``
     - Partition from placement to GDS
   * - final-tracker, run 8 (queue depth 8)
     - partition
     - GDS and views, sign-off
     - +23.7 (flow)
     - 0
     - +5.0 (FF, flow)
     - 0
     - 0 router markers
     - 54.3% utilization at global route
     - ``4aade8f``, signed at ``7f3bc8f``
     - Partition from placement to GDS
   * - final-tracker, run 9 (packed queue storage)
     - partition
     - GDS and views, sign-off
     - +13.2 (SS, extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers; sign-off DRC clean
     - 3,573 um2 of cells, 26,979 placed cells, 53.2%
     - ``9e30464``
     - Partition from placement to GDS
   * - final-tracker, run 9 rebuilt, signing run
     - partition
     - GDS and views, SIGNOFF PASS
     - +13.2 (SS, extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers; sign-off DRC clean
     - 3,573 um2 of cells, 26,979 placed cells, 53.2%
     - built at ``9142f4b``, signed at ``725bf00``
     - Partition from placement to GDS
   * - cts-top, run 1
     - top
     - clock tree (stopped)
     - -429 (flow, both corners)
     - not recorded
     - -531 (flow); 7,983 hold buffers
     - not routed
     - not run
     - not recorded
     - ``a5d0f6c`` on the partition of run 6
     - Top from placement to GDS
   * - grt-top, run 2
     - top
     - global route (stopped, GRT-0116)
     - -89.6 (flow, both corners)
     - not recorded
     - -162.8 (flow); 2,000 hold buffers
     - 123
     - not run
     - not recorded
     - ``3721d14`` on the partition of run 6
     - Top from placement to GDS
   * - grt-top, run 3 (frozen RTL, 40 um north strip)
     - top
     - global route (stopped for run 4)
     - not recorded
     - not recorded
     - 2,473 hold buffers
     - 1,186
     - not run
     - not recorded
     - ``e491a0a``
     - Top from placement to GDS
   * - final-top, run 4 (60 um north strip)
     - top
     - GDS and views, sign-off
     - -33.9 (SS, extracted)
     - -1,742 (sign-off, func SS)
     - +2.9 (FF)
     - 0
     - 0 router markers; sign-off DRC clean
     - 6,016 um2 of cells, 45,426 placed cells, die 254.016 x 261.090 um
     - ``698bc39``, signed at ``00aeb72``
     - Top from placement to GDS
   * - grt-top, run 5 (second freeze, epoch region)
     - top
     - global route (stopped)
     - not recorded
     - not recorded
     - 1,222 hold buffers
     - 23,166
     - not run
     - not recorded
     - ``1859333``
     - Top from placement to GDS
   * - route-top, run 6 (no regions)
     - top
     - detailed route (lost with its machine)
     - +7.2 (placed, ideal clocks)
     - not recorded
     - 1,638 hold buffers
     - 0
     - not reached
     - not recorded
     - ``9ca1765``
     - Top from placement to GDS
   * - final-top, run 7 (run 6 repeated)
     - top
     - GDS, sign-off, hold ECO
     - +10.3 (SS, extracted)
     - 0
     - -47.9 (SS) before the ECO, +3.4 (FF, flow) after
     - 0
     - 0 router markers; sign-off DRC clean
     - 6,115 um2 of cells, 46,177 placed cells, die 236.736 x 243.810 um
     - built at ``9142f4b``, signed at ``10e8a64``
     - Top from placement to GDS
   * - final-top, run 8 (denser grid), hold ECO, signing run
     - top
     - GDS, hold ECO, sign-off (SIGNOFF OPEN)
     - +13.3 (SS, extracted)
     - 0
     - +3.5 (FF)
     - 0
     - 0 router markers; sign-off DRC clean
     - 6,125 um2 of cells, 46,302 placed cells, die 236.736 x 243.810 um
     - routed at ``e96932d``, ECO at ``a314ab4``, signed at ``19a9493``
     - Top from placement to GDS
   * - mutation check, both levels
     - top and partition
     - function groups (lock, design, bench, coverage, mutants)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``4d7fbd8``
     - Mutation runs
   * - ECO reroute trial on run 8's database
     - top
     - ECO reroute session only (3 slew buffers, 11 hold cells)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router markers, 14 unrouted nets with the incremental global route; routed with a full one
     - n/a
     - ``37427ce`` scripts with the session changed
     - Top from placement to GDS
   * - final-top, run 9 (BIST start register, balanced chains, slew ECO)
     - top
     - GDS, slew and hold ECO, sign-off (SIGNOFF FAIL on levels only, against the partition's older run)
     - +12.5 (SS, extracted)
     - 0
     - +3.0 (FF)
     - 0
     - 0 router markers; sign-off DRC clean
     - 6,126 um2 of cells, die 236.736 x 243.810 um
     - routed at ``d363767``, ECO at ``27e72b9``, signed at ``0662867``
     - Top from placement to GDS
   * - release run, both levels from an empty build folder
     - top and partition
     - ``make signoff``: GDS, views, sign-off at both levels, own checks
     - partition +13.2, top +12.5 (SS, extracted)
     - 0
     - partition +4.8, top +3.0 (FF); flat -14.8 (FF)
     - 0
     - 0 router markers; sign-off DRC clean at both levels
     - partition 3,572.6 um2 of cells, top 6,125.8 um2
     - ``0662867``
     - Release 1.0
   * - trace of the flat hold miss at FF (release databases of 1.0)
     - top and partition
     - one path in three OpenSTA sessions: flat, top with the FF view, partition alone
     - n/a
     - n/a
     - flat -14.8, view +7.7 on the same path
     - n/a
     - n/a
     - n/a
     - ``0662867``
     - Top from placement to GDS
   * - final-top, run 10 (derated views with the delivered clock edge, a buffer beside each partition clock pin)
     - top
     - floorplan to GDS, slew and hold ECO, flat timing
     - +13.9 (SS, extracted)
     - 0
     - +2.2 (FF); flat +4.6 (FF)
     - 0
     - 0 router markers
     - 6,125.8 um2 of cells, die 236.736 x 243.810 um
     - ``69aaeb3``
     - Top from placement to GDS
   * - release run 1.1, both levels from an empty build folder
     - top and partition
     - ``make signoff``: GDS, views, sign-off at both levels, own checks
     - partition +13.2, top +13.9 (SS, extracted)
     - 0
     - partition +4.8, top +2.2 (FF); flat +4.6 (FF)
     - 0
     - 0 router markers; sign-off DRC clean at both levels
     - partition 3,572.6 um2 of cells, top 6,125.8 um2
     - built at ``69aaeb3``, released as ``1080521``
     - Release 1.1
   * - release 1.1 rebuild (measurement)
     - top and partition
     - floorplan to GDS and views, sign-off power and placement groups
     - not read
     - not read
     - not read
     - 0
     - not run
     - partition 3,572.6 um2 of cells, top 6,125.8 um2; 33.146 and 157.293 mW
     - ``1080521``
     - Power and area recovery, Release 1.1 as measured
   * - partition trial 1 (register file branch, 20 ps hold budget)
     - partition
     - global route
     - -26.9 (global route, after repair)
     - not read
     - +10.0 (repair margin)
     - 0 (M2 at 39.7%)
     - not run
     - 474 hold buffers, utilization 52.5% at global route
     - working tree of ``833a87f``
     - Power and area recovery, Partition trial runs
   * - partition trial 2 (scan order by arrival)
     - partition
     - clock tree, repair stopped
     - -10.5 (stopped after 1,400 iterations)
     - not read
     - not read
     - not routed
     - not run
     - 103.680 x 86.400 um
     - ``866bb23``
     - Power and area recovery, Partition trial runs
   * - partition trial 3
     - partition
     - global route
     - -0.7 (global route, after repair)
     - not read
     - +10.0 (repair margin)
     - 0
     - not run
     - 433 hold buffers
     - working tree of ``a02bee9``
     - Power and area recovery, Partition trial runs
   * - release 1.2 build, partition
     - partition
     - floorplan to GDS and views, sign-off
     - +27.8 (SS, extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers; sign-off DRC clean
     - 3,511.9 um2 of cells, 103.680 x 86.400 um, 20.256 mW
     - ``9a205dc``, views at ``ebad1a3``
     - Power and area recovery, Release 1.2 build
   * - release 1.2 build, top
     - top
     - clock tree stage three times: EST-0104; -110.4 ps at a partition's bist_mode; -144.8 ps at axi_phase with 2,881 hold buffers, stopped
     - -161.7 (after the tree's repair, placement parasitics)
     - n/a
     - n/a
     - n/a
     - n/a
     - die 233.280 x 243.810 um
     - ``ebad1a3``, ``2bdba47``, ``852c0fa``
     - Power and area recovery, Release 1.2 build
   * - top tree trial 1 (register file taps near the target macros)
     - top
     - clock tree, from the third attempt's placement
     - -69.3 (axi_phase alone, after the tree's repair)
     - -69.3
     - 2,145 hold buffers
     - not routed
     - not run
     - register file pins at 428.5 and 434.1 ps against flops at 417.2 ps
     - working tree of ``b4af3b0``
     - Power and area recovery, Top clock tree trials
   * - top tree trial 2 (as 1, hold from axi_clk to core_clk left to the ECO)
     - top
     - clock tree, from the same placement
     - -69.3 (axi_phase alone)
     - -69.3
     - 1,783 hold buffers, +10.0 (repair margin)
     - not routed
     - not run
     - 158 endpoints below 0 ps at FF alone
     - ``7bb0c82``
     - Power and area recovery, Top clock tree trials
   * - top tree trial 3 (as 2, hold margin 5 ps)
     - top
     - clock tree, from the same placement
     - -69.3 (axi_phase alone)
     - -69.3
     - 1,170 hold buffers, +5.0 (repair margin)
     - not routed
     - not run
     - 352 endpoints below 0 ps at FF alone
     - ``0841b3d`` with HOLD_SLACK_MARGIN = 5 on the command line
     - Power and area recovery, Top clock tree trials
   * - release 1.2 clean build, partition (``make -j2 THREADS=8 signoff`` from an empty folder)
     - partition
     - synthesis to GDS and views, sign-off with ``--record`` and ``--release``
     - +27.8 (SS, extracted)
     - 0
     - +4.8 (FF)
     - 0
     - 0 router markers; sign-off DRC clean; SIGNOFF PASS
     - 3,511.9 um2 of cells, 103.680 x 86.400 um, 20.256 mW
     - ``2bc11ed``
     - Power and area recovery, Release 1.2 clean build
   * - release 1.2 clean build, top
     - top
     - synthesis to GDS through the ECO stage, sign-off
     - +8.6 (SS, extracted)
     - 0
     - +2.6 (FF)
     - 0
     - 0 router markers; SIGNOFF FAIL on clocks (116.55 ps at a spare flop) and record
     - 6,148.3 um2 of cells, 233.280 x 243.810 um, 1,641 hold buffers
     - ``2bc11ed``
     - Power and area recovery, Release 1.2 clean build
   * - top ECO with spare flop clock buffers
     - top
     - ECO stage and final set from the clean build's routed database
     - +8.6 (SS, extracted)
     - 0
     - +2.6 (FF)
     - 0
     - 0 router markers; worst spare clock transition 27.5 ps at TT
     - 73 ECO cells, 1,642 hold buffers
     - ``4a128e0``, again at ``57e875c``
     - Power and area recovery, Spare flop clocks at the top
   * - release 1.2 from an empty folder (``make -j2 THREADS=8 signoff``)
     - both
     - synthesis to GDS at both levels, ECO stage, sign-off and own checks
     - partition +27.8, top +8.6 (SS, extracted)
     - 0
     - partition +4.8, top +2.6 (FF)
     - 0
     - 0 router markers; SIGNOFF PASS at both levels, every own check passed; ``make`` status 2 on the stale bump feed points
     - partition 3,511.9 um2, top 6,149.0 um2 of cells, 98.342 mW
     - ``ea09179``
     - Flush count change, Bump feed points
   * - flush count change, top
     - top
     - synthesis to GDS through the ECO stage on the ``ea09179`` partition, sign-off with ``--record`` and ``--release``
     - +10.5 (SS, extracted)
     - 0
     - +3.2 (FF)
     - 0
     - 0 router markers; sign-off DRC clean; SIGNOFF PASS; 15 scan chains of 405 flops
     - 6,568.0 um2 of cells, 233.280 x 243.810 um, 98.719 mW, 2,213 hold buffers
     - ``09c595b``
     - Flush count change
   * - seventeen top chains
     - top
     - synthesis to placement on the ``ea09179`` partition
     - +5.9 (func, placement)
     - 0
     - n/a
     - n/a
     - floorplan check PASS, 65 chains, longest 381
     - 46,899 cells at placement
     - ``37fb078``
     - Flush count change, Seventeen top chains
   * - seventeen top chains, layout
     - top
     - clock tree to GDS through the ECO stage on the ``ea09179`` partition, sign-off with ``--record`` and ``--release``, own checks
     - +12.7 (SS, extracted)
     - 0
     - +4.5 (FF)
     - 0
     - 0 router markers; sign-off DRC clean; SIGNOFF PASS; every own check of ``make checks`` passed; top-views-timing failed on 382 figures
     - 6,504.2 um2 of cells, 233.280 x 243.810 um, 98.680 mW, 1,452 hold buffers
     - ``a2d57d9``
     - Flush count change, Seventeen top chains
