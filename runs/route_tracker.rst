Partition from placement to GDS
===============================

The partition ``act_tracker`` was taken from its placed database through the
clock tree and global routing with ``make route-tracker`` on 8 threads, in
three runs and one trial of a fix. The three runs stopped in detailed routing
at the register file pins,
so there is no final database, GDS or timing view of the partition yet, and
the top was not taken past placement. The second and third runs each moved
the register file columns in the floorplan. Figures below are from the flow's
own reports, with the parasitics of the stage named, unless a sign-off run is
named.

Clock tree
----------

Every stage from the clock tree on reads the slow and the fast corner
together. The register files are disconnected from ``clk`` before the tree is
built and joined afterwards to the leaf net of the nearest flip-flop, so they
are not balanced on a macro tree of their own. The tree is estimated with M5
wire resistance. After the tree, the post hook reads the flow constraints
again with the tree built, so the port budgets count from the mean clock
arrival, and then repairs setup and hold.

The first run repaired hold with a margin of 20 ps::

    [INFO CTS-0099]  Sinks 4881
    [INFO CTS-0100]  Leaf buffers 422
    [INFO CTS-0102]  Path depth 4 - 5
    [INFO RSZ-0046] Found 4349 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5973 hold buffers.

Of the 5,170 buffers that kept their ``hold`` names, 3,830 drive a scan input
(``SDFHx1/SI``), where a chain goes from one flip-flop's output straight to the
next one's scan input. The margin was set to 10 ps, which covers the 4 to 6 ps
by which hold inside a partition reads worse in flat timing, and the second
run then needed 1,786 hold buffers for 715 endpoints.

Detailed routing
----------------

The first run stopped in the first pass of detailed routing, at the west edge
of bank 1's column::

    [ERROR DRT-0255] Maze Route cannot find path of net u_bank1_state.rdata\[16\] in worker of routeBox ( 103740 47880 ) ( 107730 51870 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_213_clk in worker of routeBox ( 103740 79800 ) ( 107730 83790 ).

The register file pins are 24 nm squares on M4 at the macro's west edge, with
M3 obstructed over the whole macro and M4 from 0.1 um in. Pin access found
only via access points (``#macroValidPlanarAp = 0``), so each pin is reached
by a via from an M5 track. The second run placed bank 1 at bank 0's offset to
the site and track grids (105.192 um), on the reading that bank 0 had routed. It passed the first pass with 9,905
markers and then stopped at the connectivity check on one pin of each bank::

    Error: _0514_ 1 pin not visited #guides = 9
    Error: u_bank1_state.u_sram/net5961 1 pin not visited #guides = 9
    frVia: at ( 105180 63840 )

The via stands on the M5 track at 105.180 um, 12 nm west of the pin's edge at
105.192 um. The M5 tracks run at 0.012 um plus multiples of 0.048 um, and with
the columns at 51.192 and 105.192 um no track crossed any pin. The third run
moved each column by whole sites to where an M5 track crosses the centre of
its pins (51.408 and 104.976 um). It stopped in the first pass again, now at
both banks::

    Failed to find a path between pin u_bank0_acks.u_sram/u_macro/rdata_out[25] and source aps:
    ( 633 485 5 ) (Idx) / ( 51870 17168 ) (coords)
    [ERROR DRT-0255] Maze Route cannot find path of net u_bank0_acks.rdata\[25\] in worker of routeBox ( 47880 15960 ) ( 51870 19950 ).
    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_219_clk in worker of routeBox ( 103740 79800 ) ( 107730 83790 ).

Here the unreachable access point lies on the worker's edge at 51.870 um,
0.46 um inside the macro, where M1 to M4 are obstructed. The global route
cells are 0.57 um wide, so the cell that holds a pin reaches up to 0.57 um
into the macro, and the guides lead the net into it there. Which positions
route is therefore set by both the M5 tracks and the global route cells, and
none of the three positions served both. The column change of the second and
third runs was not kept, and the floorplan is as the first run had it.

A fourth run tested the first candidate fix: a run-time copy of the register
file LEF in which each signal pin is drawn 0.1 um long into the macro. Pin
access then found five via access points for each macro pin in place of one,
and the first pass finished. A fifth run, with the copy made by the flow
(``ac37a28``), showed that the passes do not converge. After eight passes 2,365
markers were left, 1,086 of them end-of-line keep-outs on M5 over the pins::

    Viol/Layer          V3     M4     V4     M5     V5     M6
    EOL                  0     47      0    169      0      0
    Metal Spacing        0    339      0     91      0      3
    eolKeepOut           0    169      0   1086      0     18

The run was stopped. The copy was also wrong: the macro's own M4 supply rails
start 0.048 um in from its west edge, so a pin drawn 0.1 um long overlaps a
rail wherever the two share a height (``rdata_out[0]`` at 0.048 to 0.072 um
against VSS at 0 to 0.096 um). It was withdrawn.

Register file pins on the M4 tracks
-----------------------------------

The M4 tracks lie at 0.012 um plus multiples of 0.048 um, and the pin centres
at 0.060 um plus multiples of 0.144 um above the macro's origin. A macro whose
origin is a multiple of 0.048 um therefore has an M4 track through every pin,
which the router can follow straight in from the west. The columns stood at
13.5 and 48.18 um, on the row grid only, and a pin access run on that
placement warned on every pin::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_bank0_acks.u_sram/u_macro/rdata_out[0]
    (840 such warnings, one for each pin of the four macros)

With the same placement and the macros moved to 12.96 and 49.68 um, multiples
of 2.16 um (the least common multiple of the row height and the M4 pitch),
the warnings were gone and every pin had planar access::

    #macroValidPlanarAp    = 420
    #macroValidViaAp       = 0
    #macroNoAp             = 0

The floorplan now places each register file on that grid, at both levels, and
``scripts/check_floorplan.py`` fails on a macro pin off the M4 tracks. The
sixth run (``75d2bbf``) took the partition through detailed routing, fill and
the GDS. Detailed routing converged in six passes::

    Completing 100% with 6403 violations.   (pass 0)
    Completing 100% with 1035 violations.
    Completing 100% with 701 violations.
    Completing 100% with 16 violations.
    Completing 100% with 1 violations.
    Completing 100% with 0 violations.

Timing of the final database with its extracted parasitics, by
``flow/final_timing.tcl`` for each mode and corner alone (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Into the register files at SS
     - Out of the register files at SS
   * - func
     - +16.4
     - +21.2
     - +5.5
     - +291.3
     - +810.0
   * - mbist
     - +16.4
     - +21.2
     - +6.4
     - +645.7
     - +810.0
   * - shift
     - +5,723.1
     - +21.2
     - +5.5
     - n/a
     - n/a

The macro figures rest on the typical-only register file model and are
estimates. The clock tree and global route logs of this run were lost when a
later build started a new synthesis in the same folder, so its hold buffer
count and congestion are not recorded here.

Sign-off of the sixth run, on the layout, deck and timing groups, passed
placement, grid, routing, LVS, DRC (258 rules, no marker outside the rules
that stock blocks break), slack, clocks and SDC, and failed on two causes:

* structure: ``scan_mode`` was an unread input of the partition. It was taken
  out of the partition's ports (``c0e0e25``).
* electrical: 48 scan enable pins at up to 0.349 ns of slew against 0.32 ns.
  Repair now aims 20% inside the slew and capacitance limits.

The sign-off check of the partition's ``scan_out`` ports in functional mode
also showed that the last flop of a chain drives the top's ``scan_out`` port
in the same cycle, with 445 ps from ``clk`` to the pin in the view, so the
partition's ``scan_out`` budget became 800 ps of output delay (``8e19738``).

Seventh run, with the reviewed RTL
----------------------------------

The seventh run (``8e19738``, build of the frozen RTL) took the partition from
synthesis to its timing views in 43 minutes on 8 threads. The clock tree has
4,901 sinks and 423 leaf buffers, and repair inserted 1,687 hold buffers.
Global routing had no overflow (M2 at 49.1%), and setup after its repair was
+0.1 ps. Detailed routing converged in six passes (5,778, 931, 535, 14, 2 and
0 markers).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Into the register files at SS
     - Out of the register files at SS
   * - func
     - +15.7
     - +13.3
     - +1.1
     - +231.0
     - +808.4
   * - mbist
     - +15.7
     - +13.3
     - +1.1
     - +625.2
     - +808.4
   * - shift
     - +5,745.1
     - +13.3
     - -1.0
     - n/a
     - n/a

The shift-mode hold miss is the path from ``bist_mode`` to a register file's
read enable, with the input's minimum delay at 0 ps. Every partition input is
driven from a top register or the top's input buffer over the spine, so the
partition's inputs now carry a minimum delay of 20 ps (``ce0b776``), and the
sign-off slack check then passed in every mode and corner.

Sign-off of the seventh run (``signoff run signoff/act_tracker.toml``) passed
every group but three, each listed in ``signoff/pending``:

* clocks: two clock pins on one BUFx12 leaf (fanout 15) reach 65.9 ps of slew
  at TT against 60 ps. The flow repairs at SS and FF only.
* rtl: 722 of 4,520 registers' next states are reported to differ from the
  RTL and 778 are undecided, all downstream of the event queues' head entries
  (``u_bank*.u_queue.entries[0][*]``), which the check lists as unmatched under
  the same names on both sides. The final netlist is proved equal to the
  synthesized one, and the bench passes on both netlists from random and
  all-ones starts. The cause is not diagnosed.
* record: the first run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +15.7 ps (func and mbist at SS)
   * - Hold slack, worst mode and corner
     - +1.1 ps (func at FF), after the input budget change
   * - Static drop, VDD and VSS
     - 0.296% and 0.291%, against 1.0% (estimate, 1.8 mW per register file)
   * - Power on the workload run
     - 36.25 mW at SS (26.04 mW of it the register files' configured figure)
   * - Line and branch coverage
     - 98.7% and 98.2%
   * - Mutants caught, all and control
     - 29 of 30 and 19 of 20
   * - Placed cells and utilization
     - 37,428, 56.7% of the core with the macros


.. list-table::
   :header-rows: 1

   * - Run
     - Columns (um)
     - Hold margin
     - Hold buffers after the tree
     - Global route overflow
     - Setup at global route, before and after repair
     - Detailed route
   * - 1
     - 51.192, 105.256
     - 20 ps
     - 5,973
     - 0 (M2 at 48.6%)
     - -57.7 ps, +0.3 ps
     - DRT-0255 in the first pass, bank 1
   * - 2
     - 51.192, 105.192
     - 10 ps
     - 1,786
     - 0 (M2 at 48.1%)
     - -54.0 ps, 0.0 ps
     - DRT-0206 after the first pass, one pin in each bank
   * - 3
     - 51.408, 104.976
     - 10 ps
     - 1,741
     - 0 (M2 at 47.2%)
     - -114.0 ps, +1.9 ps
     - DRT-0255 in the first pass, both banks
   * - 4 and 5, pins 0.1 um long
     - 51.192, 105.256
     - 10 ps
     - 1,769
     - 0 (M2 at 48.3%)
     - -67.2 ps, +2.3 ps
     - 2,365 markers after eight passes, stopped
   * - 6, macros on the 2.16 um grid
     - 51.192, 105.256 (rows at 12.96 and 49.68)
     - 10 ps
     - not recorded
     - not recorded
     - not recorded
     - clean after six passes
   * - 7, reviewed RTL
     - as run 6
     - 10 ps
     - 1,687
     - 0 (M2 at 49.1%)
     - not recorded, +0.1 ps
     - clean after six passes

Sign-off before routing
-----------------------

``signoff run signoff/act_tracker.toml --out build/signoff/act_tracker -j 8``
was run after the third run, with the partition synthesized and placed but not
routed. It took 2 minutes 39 seconds and ended::

    SIGNOFF FAIL act_tracker (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record

Lock, design, size (35,728 synthesized cells), bench, coverage and mutants
passed, and the bench figures were 3 events a cycle, 9 cycles of idle latency
and 5,127 BIST cycles. Every layout, deck and timing check failed with the
same line, because there is no final database::

    error run: files.odb: there is no file build/tracker/final/act_tracker.odb

One failure does not depend on routing. Gate-level simulation of the
synthesized netlist fails in all 13 bench runs, from three random starts and
from all ones::

    ERROR cycle 1: bist_fail high

The bench judged the outputs before the synchronous reset had acted. It now
waits until each reset has been sampled at two edges of its clock, as the
interface states, and gate-level simulation passes from every start. The record check
fails because ``runs/signoff.csv`` has no row for the partition yet. Every
failing item stands in ``signoff/pending``.

The routed runs above replace every item of that run that waited on a final
database.

Eighth and ninth runs, at a queue depth of 8
--------------------------------------------

The eighth run (commit ``4aade8f``) is the first at an event queue depth of 8,
with the queue storage coded as a packed array, the outline derived again with
room for the tree and hold repair (103.680 x 86.400 um) and leaf clusters of
at most 12 sinks within 25 um. It routed clean with +23.7 ps of setup at SS
and +5.0 ps of hold at FF in the flow's own timing, at 54.3% utilization after
global routing. Its sign-off (``build/signoff/act_tracker``, at ``7f3bc8f``)
found two faults::

    fail slew/func/TT: 82.554 ps (at most 60), u_bank0/update_state[9]$_DFF_P_/CLK; 10 of 3572 pins over
    fail registers: 486 of 3574 registers' next states differ from the RTL: ret_data[10], ...

The clock slew sat on the leaf that also drove a register file's two clock
pins (25 fF each), which the tree hook had hung on the nearest flip-flop's
leaf. The register check no longer named the event queues, whose packed
storage it now paired, but the output queues' FIFO (``u_bank*.u_out_queue.entries``,
216 bits each), whose storage was still an inferred memory. The ninth run
(commit ``9e30464``) clocks each register file through a BUFx12 of its own,
driven from the net above the nearest leaf, and codes the FIFO storage as a
packed array. Its synthesis came out at 25,217 cells, one width step larger
(105.408 x 86.400 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Utilization
     - Hold buffers
     - Clock slew TT
     - rtl check
   * - 7 (depth 16)
     - +15.7
     - +1.1
     - 56.7%
     - 1,174
     - 65.9 ps, 2 pins over
     - 722 differ, 778 undecided
   * - 8
     - +23.7
     - +5.0
     - 54.3% at global route
     - 1,198 at global route
     - 82.6 ps, 10 pins over
     - 486 differ, 788 undecided
   * - 9
     - +13.2
     - +4.8
     - 53.2%
     - 1,630
     - within 60 ps
     - passes

Setup and hold of run 9 are the sign-off command's figures (``signoff run
signoff/act_tracker.toml``, at ``9e30464``). It passed every layout, timing,
equivalence, crossings, power, IR and DRC check. The rtl and clocks checks
failed only on their pending rows, which nothing failed under any more, and
the bench, coverage, mutants and gate-level runs failed only because the bench
of that commit still expected an idle latency of 9 cycles.

Ninth run rebuilt, and the partition's signing run
--------------------------------------------------

The machine that held the ninth run's databases was replaced, so the partition
was built again by ``make final-tracker views-tracker`` (8 threads) from a
clean build folder at ``9142f4b``, whose partition inputs equal those of
``9e30464``. Synthesis to timing views took 25 minutes. The run repeated the
ninth run's figures exactly: 25,213 synthesized cells, 1,630 hold buffers in
the final database (1,605 inserted after the tree and 25 after global routing
by the flow's count), setup +13.2 ps at SS and hold +4.8 ps at FF.

The first sign-off of this database failed one group, the gate-level runs of
the mbist test::

    ERROR cycle 13129: bist_fail low at bist_done with a fault in u_tracker_se.u_bank1_state

The sign-off's gate-level bench flattens the partition's netlist under a
placement level and names the register file ``u_u_bank1_state.u_sram.u_macro``,
so the register file model armed no fault and the pass read clean. The model
now matches a fault's instance path name by name in order, with other levels
between and a prefix before an underscore (``725bf00``). The signing run
(``signoff run signoff/act_tracker.toml --record`` at ``725bf00``) then ended
in SIGNOFF PASS with 28 groups passed. Its verdict lines are in
``runs/signoff_act_tracker.log``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (depth 16)
     - Run 9 rebuilt
   * - Synthesized cells
     - 35,914
     - 25,213
   * - Utilization (sign-off)
     - 56.7%
     - 53.2%
   * - Hold buffers in the final database
     - 1,174
     - 1,630
   * - Setup at SS, worst mode
     - +15.7 ps
     - +13.2 ps
   * - Hold, worst mode and corner
     - +1.1 ps (FF)
     - +4.8 ps (FF)
   * - Clock slew at TT, worst pin
     - 65.9 ps at TT
     - 16.0 ps
   * - Static drop
     - 0.30%
     - 0.29%
   * - Power on the workload
     - 36.3 mW
     - 33.1 mW
   * - Sign-off verdict
     - FAIL (rtl, clocks, record)
     - PASS

An earlier version of this record gave 1,077 hold buffers for this database.
That count was wrong: ``scripts/hold_buffers.py`` counts 1,630 cells named
``hold<n>`` in the final database, all BUFx2, which equals the flow's own
RSZ-0032 counts (1,605 after the tree and 25 after global routing), and every
stage database holds the running sum. The script also classifies each buffer
by the endpoints nearest it::

    openroad -python -exit scripts/hold_buffers.py tracker build/tracker/final/act_tracker.odb

    class                         buffers  through logic  endpoints
    scan shift (SI)                   255              0        242
    macro or partition input          742            603        253
    port input                        611             43        175
    register to register (D, SE)       22             16         22
    total                            1630            662        686

Of the macro inputs, 725 buffers serve the register files' write data, behind
the collars' BIST muxes. The port inputs are mostly the lanes
(``lane_tx_data`` 235, ``lane_rx_data`` 164, ``lane_rt_data`` 164), which the
flow repairs against a minimum input delay of 20 ps. The port input buffers
were kept, because flat timing across the levels still reads the lane inputs'
hold from the top's registers, which the top's tree clocks earlier than the
partition's. The classification is structural and names no mode or corner, and
none of the classes was repaired at its cause.
