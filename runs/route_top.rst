Top from placement to GDS
=========================

The top ``act_top`` was placed on the final views of the routed partition
(run 6 of the partition record) and taken through its clock tree on 8 threads.
Slack figures marked "one corner" come from an OpenSTA session with only that
corner's libraries loaded, with placement parasitics and the functional
constraints, as sign-off times them. The flow's own figures read both corners
in one session.

Clock tree of the partitions
----------------------------

The tree builder put the four partitions and the divider's clock gate on one
macro tree and balanced it against the register tree. It took the partitions'
insertion delay into account in the wrong direction, and placed 16 delay
buffers ahead of the macro tree::

    [INFO CTS-0033] Balancing latency for clock core_clk
       23.2  376.7 ^ delaybuf_15_core_clk/Y (BUFx12_ASAP7_75t_L)
       31.7  464.6 ^ wire6610/Y (BUFx24_ASAP7_75t_L)
        0.0  464.6 ^ u_tracker_ne/clk (act_tracker)
      445.2  909.9 ^ u_tracker_ne/scan_out[9] (act_tracker)

The partitions' clock pins were reached at 465 ps and their flops some 480 ps
after the top's. Repair after the tree found 4,800 setup misses (worst
-429 ps) and inserted 7,983 hold buffers, and the run was stopped.

The top now holds the partitions' clock pins off the tree, as it already did
for the register files. After the tree is built, one BUFx24 amid the four
pins drives them from the clock root. The timer then compares the partitions'
flops (the pins' arrival plus the view's mean clock tree path, 212 ps at SS)
with the top's mean flop arrival, and a chain of BUFx12 delay buffers goes
ahead of whichever side is early.

With the partitions off the tree, the builder's balancing still put 17 delay
buffers ahead of the clock gate, about 460 ps at SS where about 150 ps were
missing, so the axi_clk flops came at 730 ps against about 300 ps for the
core_clk flops. Those buffers are taken out, and a chain sized by the timer
goes ahead of the gate. The hook reports::

    [INFO FLW-0945] partitions: 3 delay buffers for partition flops at 364.3 ps (pins plus 212.2 ps inside) and top flops at 431.9 ps
    [INFO FLW-0946] divider gate: 3 delay buffers for axi_clk flops at 340.3 ps and core_clk flops at 413.5 ps, now 410.7 and 413.5 ps
    [INFO FLW-0947] partition flops now at 443.2 ps

.. list-table::
   :header-rows: 1

   * - Before repair, func, one corner
     - Setup at SS
     - Hold at SS
     - Hold at FF
   * - builder's own balancing
     - -235.3 ps
     - -373.0 ps
     - not run
   * - partitions and gate balanced by the hook
     - -80.9 ps
     - -58.1 ps
     - -39.3 ps

The remaining setup misses are in the flush logic (``u_flush/target_epoch``)
and on ``axi_phase``, and the hold misses on the flush request slots and the
first flop of a scan chain, which repair is there to fix.

With both corners in one session, the flow still reads the generated
``axi_clk`` late, as the closing notes of the sign-off command warn for a
divided clock, and its repair saw hold at -162 ps where one corner at a time
gave -58 ps. It inserted 2,000 hold buffers.

Global route
------------

The first global route of the top (on the placed top of the unreviewed RTL)
ended with 123 overflows and stopped the flow::

    M2              468626        136497           29.13%             1 /  0 / 21
    M4              458202         90579           19.77%             1 /  0 / 27
    M6              294285         50126           17.03%             1 /  0 / 73
    Total          2528599        565094           22.35%             3 /  1 / 123
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lies in the north strip between x = 80 and 95 um and y = 190
and 240 um, beside the low target macro, where the flush window logic and
both fold pipelines are placed around it. Horizontal routes there have only
M6 over the macro. The flow was set to let global routing finish with its
overflow (``-allow_congestion``) for detailed routing to clear.

The frozen RTL, whose flush steering compares each waiting request against
every open, made it worse. The third run, placed on the final views of the
partition's seventh run, ended global routing with 1,186 overflows, again all
in the north strip (x = 40 to 95 um, y = 180 to 240 um)::

    M2              469897        143279           30.49%             3 /  0 / 199
    M4              459212        100798           21.95%             3 /  0 / 229
    M6              295081         50979           17.28%             4 /  0 / 623
    Total          2538302        612318           24.12%            12 /  2 / 1186

That is too much to leave to detailed routing, and the run was stopped. The
north strip was raised from 40 to 60 um (``698bc39``), which takes the die from
254.016 x 244.350 um to 254.016 x 261.090 um. The fourth run's global route
then had no overflow on any layer (M3 the fullest at 24.6%), and it is the
run that goes on to detailed routing. Its placed setup slack was +2.4 ps in
func and mbist mode, and the clock tree hook reported::

    [INFO FLW-0945] partitions: 1 delay buffers for partition flops at 363.3 ps (pins plus 210.1 ps inside) and top flops at 395.7 ps
    [INFO FLW-0946] divider gate: 2 delay buffers for axi_clk flops at 323.3 ps and core_clk flops at 373.0 ps, now 370.3 and 373.0 ps
    [INFO FLW-0947] partition flops now at 390.0 ps

Fourth run to GDS and sign-off
------------------------------

The fourth run (``698bc39``, 6 threads) went on from its clean global route.
After the tree, repair inserted 1,977 hold buffers, and 179 more after global
routing, many of them for hold misses that only the two-corner session sees
(above). Detailed routing converged in five passes (7,604, 963, 574, 8 and 0
markers) in 31 minutes. The clock tree hook of this run named three delay
chain nets like their buffers, which Yosys cannot read in one netlist, so
``flow/top/rename_nets.tcl`` renamed them on the final database and extracted
it again. The hook now gives them names of their own.

Timing of the final database, one mode and corner at a time
(``flow/final_timing.tcl``, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - -33.9 (TNS -763)
     - +6.2
     - +103.2
     - +3.1
   * - mbist
     - -0.1
     - +6.2
     - +103.2
     - +3.1
   * - shift
     - +5,270
     - -218.1
     - +5,577
     - -146.1

The setup misses run from the fold queue's room flag through the ingress's
open steering into the flush unit's epoch bits, whose steering now compares
every open with the waiting flush requests. The path crosses the die twice
(fold in the north strip, ingress at the south end of the spine, flush back
north), and 300 ps of it is buffered wire. The shift-mode hold misses are the
timer's reading of the divider's clock gate with its test enable held at 1,
through which OpenSTA passes no clock edge, so the axi_clk flops appear at
68 ps against about 320 ps for core_clk. The sign-off command times that gate
and finds no shift-mode hold miss.

Fifth and sixth runs, on the RTL of the second freeze
-----------------------------------------------------

The fifth run placed the RTL of ``7f3bc8f`` and ``1859333`` with the epoch bits
in an inclusive region at the spine's south end, beside the steering that
reads them. Placement legalized, but global routing overflowed 23,166 times
in the spine's south end, where the event pins, the input registers, the lane
registers and the region's bits meet, and the run was stopped there. The same
run showed the partitions 30 ps late against the top's flops after the tree
(1,222 hold buffers) and the retire merge 12.6 ps short at placement.

The placements that followed tried four regions and withdrew each:

.. list-table::
   :header-rows: 1

   * - Region
     - Outcome
     - Commit
   * - retire queues, arrival registers and merge, north strip around the spine
     - detailed placement could not place the members (DPL-0017)
     - ``4d44d17``, withdrawn in ``9b94e1c``
   * - retire arrival registers, spine's north end
     - timing-driven global placement stopped on an input buffer (RSZ-2008)
     - ``209272e``, withdrawn in ``8a3d8de``
   * - epoch bits, strip east of the keep-out
     - detailed placement found cells of other units inside (DPL-0036)
     - ``76d6314``, withdrawn in ``9ca1765``
   * - epoch bits, exclusive and small
     - global placement diverged (GPL-0305)
     - withdrawn in ``9ca1765``

The sixth run (``9ca1765``, 10 threads) placed every unit by connectivity. The
scan enable's net is held untouched through global placement and freed again
before stitching, because global placement stopped on its port buffer
(RSZ-2008). The clock tree hook balances the partitions against the top's
flops in up to three passes, since each delay chain changes the root's load
and so the other branch's arrival. Its placed setup slack was +7.2 ps in func
mode with ideal clocks, the partitions came within 10.5 ps of the top's flops
after the tree, repair inserted 1,638 hold buffers, and global routing ended
without overflow. The machine that ran it was shut down during detailed
routing, so its database was lost and it has no timing of its own after
global routing.

Seventh run, its sign-off and the hold ECO
------------------------------------------

The seventh run repeated the sixth from a clean build folder (``9142f4b``,
whose top inputs equal ``9ca1765``, 8 threads) on the partition of run 9
rebuilt. Floorplan to the final database took 41 minutes on this machine:
placed setup +11.0 ps with ideal clocks, the partitions balanced to 420.0 ps
against 409.5 ps for the top's flops, 1,638 hold buffers after the tree and
93 after global routing (1,158 ``hold*`` cells remain in the routed database,
against 1,977 and 179 inserted in run 4), no overflow, and detailed routing
clean in six passes (8,694, 1,141, and then 3, 3 and 0 markers).

Its sign-off (``signoff run signoff/act_top.toml`` at ``10e8a64``) passed
DRC, LVS, equivalence, the RTL check, gate-level runs and the clock and
electrical checks, and met setup in every mode (+10.3 ps at SS, from a retire
queue's head to the skid buffer). It failed on two hold paths and the drop::

    fail hold/func/SS: -0.047872 ns (at least 0), scan_in[63] to u_axi_regs/inject_mask_field[4]$_SDFFE_PN0P_/SI; 2 of 13348 endpoints miss
    fail drop/VDD: 2.6413 % (at most 2), 16.6 mV at u_tracker_ne (183.168, 182.86)
    fail drop/VSS: 2.4516 % (at most 2), 15.4 mV at u_tracker_sw (53.568, 44.236)

The second hold path runs from ``axi_rst_n`` into ``u_clock_div.axi_phase``
(-31.3 ps). The flow missed both for the same reason. It leaves hold from
``core_clk`` into ``axi_clk`` to sign-off, since a two-corner session gives
``axi_clk`` the slow latency, and ``scan_in[63]`` is timed against
``core_clk`` while its first flop is an ``axi_clk`` register. The path from
``axi_rst_n`` is the same misreading in the other direction. The ECO stage
(``flow/eco.mk``) repairs hold on the routed database as sign-off times it,
one mode and one corner a session. It inserted 8 buffers in func mode, found
nothing to repair in mbist and shift mode, routed the 13 changed nets without
a marker and left setup at +10.6 ps::

    hold func FF before: worst -44.4 ps, 2 endpoints below 0 ps, 0 nets estimated
    hold func FF after: worst 5.4 ps, 8 cells added or resized

The drop now sits at the partitions, where each one's 33.2 mW (the power of
its own sign-off run) enters its M6 supply pins. The top's own cells dropped
at most 0.95% and the register files 0.83%. With the grid rebuilt on this
database and sign-off's power and ir groups run on the copy, the drop read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M7 at 10.8 um, M8 and M9 at 8 um (run 7)
     - 2.64%
     - 2.45%
   * - M8 and M9 at 6 um
     - 2.24%
     - 2.09%
   * - M7 at 5.4 um, M8 and M9 at 6 um
     - 1.56%
     - 1.57%

Global routing of run 7 used 3.4% of M7, so the denser M7 straps cost no
routing that the top needs. The eighth run builds the last grid.

Eighth run, on the denser grid
------------------------------

The eighth run (``e96932d``, 8 threads) built the top again from the
floorplan with M7 straps at 5.4 um and the M8 and M9 mesh at 6 um. Floorplan
to the routed database took 46 minutes. Global routing used 4.4% of M7 (3.4%
in run 7) and ended without overflow, and detailed routing was clean after
seven passes. After the tree, repair inserted 1,681 hold buffers and 145 after
global routing, and 1,254 ``hold*`` cells remain in the routed database.
Setup read +12.9 ps at SS in the ECO stage's own timing.

The ECO stage found the same two hold paths as in run 7 (-43.0 ps at FF). Its
first detailed route stopped on two flops of the retire queues that none of
the changed nets touches::

    [ERROR DRT-1231] Pin u_retire/g_queue\[0\].u_queue/entries\[248\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_retire/g_queue\[3\].u_queue/entries\[437\]$_DFFE_PP_/SI does not have access point

The stage now reads those pins from the log and routes their nets again with
the changed ones, and the second round routed clean. The sign-off of that
database (``signoff run signoff/act_top.toml`` at ``e340c31``) met the drop
with the new grid and every timing check, and failed only on slew at SS::

    fail slew/func/SS: 2 pins over; worst output549/A 0.3442 ns (at most 0.32), place5662/A 0.3209 ns (at most 0.32)

Both are long nets that routing around the denser M7 straps made slightly
longer: ``scan_out[37]`` from the north-west partition's pin to the west edge,
and ``lane_rx_data[9]`` up the spine from an INVx2. Run 7 had 0.316 ns on the
same kind of net. A slew repair at SS in the functional mode, with a 3%
margin, was added to the ECO stage ahead of the hold repair (``189fb24``). It
inserted 3 buffers on 3 nets and the hold repair 11 cells, and the second
routing round ended without a marker but with unrouted nets::

    detailed route: 0 violations
    [ERROR FLW-0963] the design has unrouted nets

There was no time left for a third attempt, so the slew repair was withdrawn
(``a58290a``), and the final top of the eighth run is the one with the hold
ECO only. Its two slew misses stand in ``signoff/pending``. Which nets stayed
unrouted was not traced.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 4
     - Run 7, hold ECO
     - Run 8, hold ECO
   * - Setup at SS, worst mode
     - -33.9 ps (212 endpoints)
     - +10.6 ps (flow)
     - +13.3 ps
   * - Hold, worst mode and corner
     - +2.9 ps
     - -47.9 ps before the ECO
     - +3.5 ps (FF)
   * - Drop, VDD / VSS
     - 2.28% / 2.89%
     - 2.64% / 2.45%
     - 1.56% / 1.57%
   * - Clock slew at TT
     - 67.6 ps
     - 25.9 ps
     - 21.2 ps
   * - Slew misses at SS
     - 62 to 88 pins
     - none
     - 2 pins
   * - Hold buffers inserted (tree / global route)
     - 1,977 / 179
     - 1,638 / 93
     - 1,681 / 145

Ninth run: BIST start register, balanced chains and the slew ECO
----------------------------------------------------------------

The ninth run closes the three misses that the eighth left, each at its cause.

* Flat timing missed setup by 25.5 ps in mbist mode at SS on ``bist_start``,
  whose 530 ps input delay left too little of the cycle for the wire to the far
  partitions and their start logic. The top now registers ``bist_start`` once
  (``d363767``), so a BIST pass starts one cycle later (``bench_bist_cycles``
  5,127 to 5,128).
* Fifteen of the top's own chains held 408 or 409 flops against 400, because
  the stitch gave the 106 ``axi_clk`` flops a chain of their own. In shift mode
  ``scan_mode`` holds the divider's gate open and every register shifts on
  ``core_clk``, so the stitch now cuts all scan flops into 16 strips of equal
  count. Two chains hold flops of both clocks::

      [INFO FLW-0913] chain 0: scan_in[48] to scan_out[48], 391 flops, 316 on clk, 75 on axi_clk
      [INFO FLW-0913] chain 1: scan_in[49] to scan_out[49], 391 flops, 360 on clk, 31 on axi_clk

  A partition has a single clock, and its chains are cut as before. The
  release run rebuilt the partition from an empty folder, and its final
  netlist is byte-identical to that of partition run 9.
* Two nets ended over the 320 ps slew limit at SS. Placement estimated the
  worse one (``scan_out[37]``, from the mirrored ``u_tracker_nw``'s pin at the
  spine across to the west edge) at 235 ps, and the routed parasitics gave
  344 ps. The ECO stage now repairs slew at SS on the routed parasitics first,
  with a 10% margin, and then hold per mode as before.

The slew repair had been withdrawn because its reroute left unrouted nets. A
rerun of the failed session on the eighth run's database, with ``design_is_routed
-verbose``, named them::

    [WARNING ODB-0232] Net net8613 is not routed.
    ...
    [WARNING ODB-0232] Net net8626 is not routed.

These were all 14 nets that the ECO had created. The incremental global route
in the reroute session had routed nothing (``[INFO GRT-0014] Routed nets: 0``),
because the edits had been made in earlier sessions and nothing was marked in
this one. The hold buffers of the eighth run had been routed anyway, since each
sat beside its load within one cell of the routing grid. The session now runs
a full global route after destroying the wires of the changed nets. On a
routed database that routes only the nets without wires (27 in the trial, 611
um), and the trial then routed clean (``detailed route: 0 violations``) and
passed ``design_is_routed``. The stage also stops with FLW-0966 if a net to be
routed has no guide.

The ninth run was built on 8 threads in its own build folder from ``d363767``,
with the partition of run 9, and finished by ``make final-top views-top`` at
``27e72b9``: 41 minutes to the routed set and 22 minutes for the ECO stage. The
ECO inserted 5 slew buffers and 26 hold buffers (func mode, 10 endpoints at up
to -24.2 ps at FF), and detailed routing ended clean in one round. The release
run at ``0662867`` rebuilt the same top from an empty folder, and its final
netlist is byte-identical.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 8, hold ECO
     - Run 9, slew and hold ECO (release run)
   * - Setup at SS, worst mode
     - +13.3 ps
     - +12.5 ps
   * - Hold, worst mode and corner
     - +3.5 ps (FF)
     - +3.0 ps (FF)
   * - Slew misses at SS
     - 2 pins
     - none
   * - Clock slew at TT
     - 21.2 ps
     - 30.9 ps
   * - Drop, VDD / VSS
     - 1.56% / 1.57%
     - 1.56% / 1.57%
   * - Longest top chain
     - 409 flops
     - 391 flops
   * - Flat setup in mbist mode at SS
     - -25.5 ps
     - +12.5 ps
   * - Flat hold at FF, worst mode
     - +3.5 ps
     - -14.8 ps (36 endpoints)
   * - Hold buffers (tree / global route / ECO)
     - 1,681 / 145 / 8
     - 1,837 / 45 / 26
   * - Sign-off verdict
     - SIGNOFF OPEN (electrical)
     - SIGNOFF PASS

The flat hold at FF got worse. Its 36 failing endpoints are inputs of
``u_tracker_sw``, the partition whose flops the top's tree clocks last (280.8
to 293.6 ps at FF, against 221.4 to 252.2 ps for the top's core_clk flops)::

    mode func FF hold: worst slack -14.8 ps, TNS -299.8 ps, 36 failing endpoints
    Startpoint: u_ingress/lane_tx_valid[2]$_SDFF_PN0_
    Endpoint: u_tracker_sw/tx_valid$_SDFF_PN0_

The top's ECO repairs hold with the partition's timing views, which read the
same lane path at +7.6 ps and the credit path into ``u_tracker_sw`` at +19.9 ps
against -1.5 ps flat (``make abstract-timing``), so it saw nothing to repair
there. The cause of the views' 22 ps of optimism was not traced. The miss
stands in ``signoff/pending``. The planned fix is to repair the top's hold with
a margin on the partition input pins that covers the measured difference, or
to write the views with the clock slew that the top delivers, and to run the
release again.

Tenth run: the partition's views and its clock pins
---------------------------------------------------

The ninth run's flat hold miss at FF was traced path by path on the release
databases of ``0662867``, with one OpenSTA session for the flat design, one
for the top with the partition's FF view and one for the partition alone, each
reporting ``u_ingress/lane_tx_valid[2]`` to ``u_tracker_sw/tx_valid`` with the
clock expanded. Both top sessions put the data at the partition's pin at
261.6 ps and the clock at its ``clk`` pin at 190.8 ps. The view's hold margin
for the pin was 55.1 ps, so it read +7.7 ps, while flat timing clocked the
register 121.2 ps after the pin and read -14.8 ps. The 22.5 ps have two
causes:

* ``write_timing_model`` sets the constraints' derating factors aside while it
  measures (OpenSTA, ``MakeTimingModel::saveSdc``), so every input's setup and
  hold margin in the views had no on-chip variation, while flat timing
  derates the partition's clock tree late and its input path early. The same
  margin measured with the derates is 62.8 ps: 7.6 ps of the gap.
* One ``BUFx24`` amid the four partitions drove all their clock pins over up
  to 80 um of wire. The pins saw 70 to 128 ps of transition at FF (128.4 ps
  on ``u_tracker_sw/clk``), and 141 ps at the partition's first clock buffer,
  which then took 31.5 ps against 20.2 ps behind a sharp edge. The views were
  written with an ideal edge on ``clk``. This and the wire inside the
  partition make the rest, about 15 ps.

Fixes (``69aaeb3``):

* ``flow/views.tcl`` measures every input's setup and hold margin again, with
  the derates and without them, in the way ``write_timing_model`` does (input
  delay 0 on the clock's edge, no uncertainty, worst register check from the
  input, one transition at a time). The figure without derates must equal the
  view's own, or the session fails with FLW-0972; the view then takes the
  derated figure. All 716 margins of the partition and 924 of the top matched
  within 0.000 ps at every corner. A copy of the script that kept the derates
  for the second measurement failed as it should::

      [ERROR FLW-0972] bist_mode rise hold: measured 59.24754 ps without derates, the view has 47.96287

* ``constraints/act_tracker_views.sdc`` sets the transition that the top
  delivers on ``clk`` (20, 14 and 12 ps at SS, TT and FF) in place of the
  ideal edge. Unlike a driving cell, a transition adds no delay to the arcs.
* ``flow/top/cts_post.tcl`` keeps the buffer amid the partitions, which now
  drives a ``BUFx12`` beside each partition's clock pin, in the channel
  outside the partition's edge, and that buffer drives the pin alone.

On the final database the partitions' clock pins read, with the routed
parasitics:

.. list-table::
   :header-rows: 1

   * - Clock pin transition
     - Run 9
     - Run 10
     - Views of run 10
   * - SS
     - not measured
     - 19.1 to 20.0 ps
     - 20 ps
   * - TT
     - not measured
     - 13.7 to 14.3 ps
     - 14 ps
   * - FF
     - 70.2 to 128.4 ps
     - 11.1 to 12.0 ps
     - 12 ps

The tenth run was built on 8 threads in its own build folder with the
partition of run 9 (whose inputs did not change) and new views, from the top's
floorplan to the final set. The tree's hold repair inserted 1,729 buffers
(1,837 in run 9) and global route 72 (45). The ECO inserted 3 slew buffers and
21 hold buffers, all for the top's own registers (func mode, 11 endpoints at
up to -7.5 ps at FF, worst ``u_axi_regs/release_object_field[5]``), and
detailed routing ended clean in one round. Flat timing on this database
passed in every mode (``make flat-timing``)::

    mode func SS setup: worst slack 13.2 ps, TNS 0.0 ps, 0 failing endpoints
    mode func SS hold: worst slack 22.7 ps, TNS 0.0 ps, 0 failing endpoints
    mode func FF setup: worst slack 101.1 ps, TNS 0.0 ps, 0 failing endpoints
    mode func FF hold: worst slack 4.6 ps, TNS 0.0 ps, 0 failing endpoints
    flat_timing: PASS

The release run at ``69aaeb3`` (Release 1.1) rebuilt the same top from an
empty folder, and its final netlist is byte-identical. Its sign-off:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 9 (release 1.0)
     - Run 10 (release 1.1)
   * - Setup at SS, worst mode
     - +12.5 ps
     - +13.9 ps
   * - Hold, worst mode and corner
     - +3.0 ps (FF, shift)
     - +2.2 ps (FF, shift)
   * - Clock slew at TT
     - 30.9 ps
     - 17.9 ps
   * - Clock skew
     - 48.0 ps
     - 31.4 ps
   * - Drop, VDD / VSS
     - 1.56% / 1.57%
     - 1.56% / 1.57%
   * - Power on the workload
     - 157.3 mW
     - 157.3 mW
   * - Placed cells
     - 46,409
     - 46,351
   * - Flat hold at FF, worst mode
     - -14.8 ps (36 endpoints)
     - +4.6 ps
   * - Flat setup at SS, worst mode
     - +12.5 ps
     - +13.2 ps
   * - Hold buffers (tree / global route / ECO)
     - 1,837 / 45 / 26
     - 1,729 / 72 / 21
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

``scripts/hold_buffers.py`` counts 1,821 hold buffers in the final top, none of
them at a partition pin.

The partition's views against flat timing (``make abstract-timing``, Pambiche-ACT
partition views against flat timing) now read every input group within +1.4
to +33.6 ps on the safe side (lanes +1.5 ps and credits +1.4 ps at FF, against
-22.4 and -21.3 ps in run 9). The outputs read 6.6 to 7.1 ps of hold better
in the views than flat at FF (12.3 to 14.3 ps at SS, and 18.1 and 31.2 ps on
``scan_out``). ``write_timing_model`` writes each output's clock-to-output
table from the latest arrival only (OpenSTA, ``findClkedOutputPaths`` with
the maximum), and the top reads the same table for hold; in run 9 the slow
clock edge at the pins had hidden this. Flat timing passes these paths; the
weakness is listed in the integration notes.

While the tenth run was built, a second ``make`` in the same folder reran the
top's clock tree: the tree's stamp hashes the partition's FF view, and in a
build whose views were rewritten it had been computed before them. The commit
after release 1.1 makes the stamp wait for the views. A build from an empty
folder is not affected.
