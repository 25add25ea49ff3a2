Flat timing and the partition's hold buffers
============================================

``scripts/flat_timing.tcl`` links the top's netlist with four copies of the
partition's netlist and times them as one design in OpenSTA, one session for
each mode and corner, with each level's extracted parasitics (the partition's
SPEF read once for each instance) and clocks propagated through both trees.
The runs below used copies of the final databases of the partition's seventh
run and the top's fourth run, exported as ``make flat-timing`` exports them,
with three threads.

Clock gate in shift mode
------------------------

Before this change the script reported a shift-mode hold miss that sign-off
does not see::

    mode shift SS hold: worst slack -218.1 ps, TNS -11787.8 ps, 160 failing endpoints
    mode shift SS latency top: axi_clk 106 flops 67.6 to 71.6 ps (spread 4.0 ps); core_clk 5818 flops 292.6 to 349.9 ps (spread 57.4 ps)
    mode shift FF hold: worst slack -146.1 ps, TNS -11778.8 ps, 205 failing endpoints

The divider's gate (``u_clock_div.u_gate.u_icg``, ``ICGx1_ASAP7_75t_L``) has one
unconditional CLK to GCLK arc, its only rising one, and two falling arcs under
the conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA treats the
unconditional arc as the default of the conditional ones and disables it when
one of their conditions is true under the case constants. In shift mode
``scan_mode`` holds SE at 1, so the first condition is true, no rising edge
reaches GCLK, and ``axi_clk`` is timed from the gate's output with no source
latency, about 250 ps early. Sign-off's run reads copies of the kit's SEQ
Liberty files in which that one condition is removed from every clock gate,
and its shift report clocks the AXI registers through the gate.

The script now reads the SEQ files of the corner the same way: it removes the
condition from the first falling arc of every ``ICG`` cell in a temporary copy
and fails unless it found the arc in each clock gate of the file. In the
functional and BIST modes SE is held at 0 and the condition is not constant,
so their timing does not change. The same register pair now reads as in
sign-off's own shift report at SS: ``u_axi_regs/action[2]`` to the SI pin of
``u_axi_regs/action[1]``, launched at 299.5 ps through the gate's GCLK at
235.8 ps, +35.1 ps in both.

The script also now fails when a net with a load has no parasitics after both
files are read, which catches a SPEF that does not match its level. On the
final databases the only unannotated drivers were the tree's dummy loads and
the unread event and AXI input bits, none of which has a load.

Shift mode against sign-off (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat, before
     - Flat, after
     - Sign-off, top
     - Sign-off, partition
   * - Setup at SS
     - +5,242.0
     - +5,425.9
     - +5,405.8
     - +5,745.1
   * - Hold at SS
     - -218.1 (160 endpoints)
     - +20.5
     - +6.2
     - +13.3
   * - Setup at FF
     - +5,550.1
     - +5,567.9
     - +5,557.9
     - +5,849.1
   * - Hold at FF
     - -146.1 (205 endpoints)
     - -12.4 (34 endpoints)
     - +2.9
     - +1.1

The sign-off figures are the worst of the register and port checks from the
whole runs with ``--record`` on the routed top and on the partition's seventh
routed run. Two differences remain, and neither is the clock gate. The top's
sign-off reads the partition as its Liberty view, so a path from a top
register into a partition ends at the partition pin there (``u_ingress``'s
``lane_tx_data[11]`` to ``u_tracker_sw/lane_tx_data[11]``, +2.9 ps at FF), while
flat timing follows it to the lane register inside and finds -12.4 ps. Port
budgets count from the register nearest the mean clock arrival, and in
OpenSTA the partitions' flops are registers of the flat design, so the flat
run picks ``u_tracker_nw/u_bank0/u_queue/entries[1][441]`` (326.4 ps at SS) where
sign-off picks ``u_flush/target_epoch[442]`` of the top. Port paths therefore
read better in flat timing: ``scan_in[51]`` to the SI pin of
``u_fold_hi/u_queue/lane_tail[1]`` is +31.4 ps at SS against +6.2 ps in
sign-off, and ``scan_out[31]`` setup is +5,425.9 against +5,405.8 ps.

Results on the final databases
------------------------------

Every mode at both corners, with both levels' extracted parasitics (ps). The
run ended "flat_timing: FAIL".

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - -33.9 (161 endpoints, TNS -1,280.5)
     - +20.5
     - +102.8
     - -12.4 (34 endpoints, TNS -142.1)
   * - shift
     - +5,425.9
     - +20.5
     - +5,567.9
     - -12.4 (34 endpoints, TNS -142.1)
   * - mbist
     - -19.5 (103 endpoints, TNS -534.0)
     - +20.5
     - +102.8
     - -12.4 (34 endpoints, TNS -142.1)

The functional setup miss at SS and the hold miss at FF are the known misses
of these databases. The hold miss is the same in every mode: the top's lane
registers are clocked 82 ps before the partitions' lane registers at FF
(178.6 against 260.4 ps on the worst path), which outruns the three hold
buffers on the path inside the partition. The BIST setup miss at SS is the
retire path that sign-off also misses in that mode (-24.1 ps there). The
``axi_clk`` registers are at 320.0 to 323.9 ps at SS in every mode.

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the script printed
   * - a copy of the shift constraints that moves ``axi_clk`` 250 ps early with a source latency, as the gate used to leave it
     - "mode shift SS hold: worst slack -460.9 ps, TNS -53137.0 ps, 171 failing endpoints" (``axi_rst_n`` to ``u_clock_div.axi_phase``), -392.1 ps at FF on 205 endpoints, "flat_timing: FAIL", exit 1
   * - the top's SPEF given as the partition's
     - "flat_timing: FAIL: mode func SS: 149212 loaded nets without parasitics", exit 1
   * - a copy of the platform whose slow SEQ Liberty already lacks the condition
     - "flat_timing: FAIL: 0 of the 10 clock gates in ... asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib have the conditional falling arc", exit 1

The script before this change, on the final databases, is the run that
printed the shift miss above.

Hold buffers in the partition
-----------------------------

The final partition holds 1,174 cells named ``hold*``, all ``BUFx2_ASAP7_75t_L``,
85.6 um2 or 0.8 points of the 10,634.8 um2 core. The flow's logs report 1,687
hold buffers inserted after the clock tree and 140 after global routing, but
the clock tree stage's database holds 1,130 cells of that name and global
routing adds 44. Where the others went was not traced.

Each buffer was classified by the worst hold path through its output, over
the functional, shift and BIST constraints at FF with the extracted
parasitics. The paths were then timed again with every hold buffer taken out
of a scratch copy of the database. Without the buffers the extraction no
longer applies, so that figure is the placement estimate of the path without
buffers, corrected by the difference between extraction and estimate on the
same path with them. These figures are estimates. The classification and the
re-timing were run with a scratch OpenROAD script that is not part of the
repository.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Paths
     - Worst with buffers (ps)
     - Worst without buffers (ps)
     - Paths under 0 / under 10 ps without buffers
     - Likely cause
   * - port inputs (lanes, commands, ``scan_in``)
     - 618
     - 168
     - +1.1
     - -8.3
     - 59 / 164
     - input register at the pin, 2.9 um from it (median); the flow's constraints give the spine inputs a minimum delay of 0 ps where the mode constraints give 20 ps
   * - scan shift (QN to SI of the previous flop in the chain)
     - 304
     - 292
     - +9.3
     - -7.3
     - 6 / 222
     - neighbouring flops (3.4 um apart, median) joined with no logic; capture clock -5.6 to +18.0 ps after launch (median +1.3)
   * - macro inputs (``wdata_in``, ``waddr_in``, ``raddr_in``, ``ren_in``, ``wen_in``)
     - 252
     - 241
     - +6.6
     - -10.4
     - 14 / 155
     - 50 ps hold of the register file's view, with its clock pins 13.2 to 35.5 ps after the launching registers (median 20.1)
   * - register to register
     - 0
     -
     -
     -
     -
     -
   * - others
     - 0
     -
     -
     -
     -
     -

Skews are taken between the mean of the early and late clock arrival at each
end. Of the 701 paths, 694 could be timed again. 79 of them miss hold without
their buffers, and 541 are within the flow's hold margin of 10 ps. The buffers
on the other 153 were added against the flow's constraints or the parasitics
of its own stages, which differ from these.

Port inputs take 3.7 buffers a path, about 37 ps, because the flow repairs
against ``constraints/act_tracker_flow.sdc``, in which every spine input has a
minimum delay of 0 ps. Against those constraints 165 of the 168 paths miss
without buffers at FF (worst -20.7 ps, placement estimate). In flat timing the
lane inputs still miss by 12.4 ps with their buffers, because the top clocks
its lane registers 82 ps before the partition's. The macro paths start at the
update registers (``update_acks``, ``update_state`` and ``update_row`` into
``wdata_in`` and ``waddr_in``), the event queue head (into ``raddr_in``) and the
BIST controller (``address`` and ``select``). Each register file's clock
pins hang on the leaf of the nearest flip-flop (``clknet_leaf_63_clk``,
``_150_``, ``_218_``, ``_300_``, with 7 to 12 flops each), which arrives later
than the leaves of the registers that drive it. At SS the estimate finds no
macro path short without buffers, five scan paths short by up to 11.8 ps, and
86 port paths short by up to 3.5 ps.

Views against flat timing on the release databases
--------------------------------------------------

``make abstract-timing`` on the final databases of partition run 9 and top
run 9 (the release run's, byte-identical netlists) times each pin group of the
top's boundary with the partition's views and flat. Flat setup at SS reads up
to 57.1 ps worse than the views (scan inputs, +230.9 ps flat), and the group
with the least setup slack, the scan outputs in func at +27.9 ps with the
views, reads 5.0 ps better flat. Hold at FF into ``u_tracker_sw`` does not
agree:

.. list-table::
   :header-rows: 1

   * - Group, hold at FF
     - Views (ps)
     - Flat (ps)
     - Flat less views (ps)
     - Worst flat path
   * - lanes in
     - +7.6
     - -14.8
     - -22.4
     - ``u_ingress/lane_tx_valid[2]`` to ``u_tracker_sw/tx_valid``
   * - credits in
     - +19.9
     - -1.5
     - -21.4
     - ``u_retire/ret_credit[2]`` to ``u_tracker_sw/retire_credits[0]``
   * - control in
     - +78.0
     - +76.4
     - -1.7
     - ``u_axi_regs/inject_handle[6]`` to ``u_tracker_ne/inject_armed_handle[6]``
   * - scan in
     - +26.0
     - +27.8
     - +1.8
     - ``scan_in[20]`` into ``u_tracker_ne``

The top's hold ECO times with the views and left these paths, and flat timing
misses them at FF (-14.8 ps on 36 endpoints, ``signoff/pending``). Where the
views' 22 ps come from was not traced. ``u_tracker_sw``'s flops are the latest
of the four partitions (280.8 to 293.6 ps at FF, against 255.7 to 268.5 ps for
``u_tracker_nw``), so a clock slew at its pin above the one that the views
assume is the first candidate.

The trace that followed found two causes, 7.6 ps from derates that
``write_timing_model`` sets aside and about 15 ps from the 128 ps clock edge
at ``u_tracker_sw``'s pin against the ideal edge of the views. Both were fixed
in top run 10, where these rows read +1.5 ps (lanes) and +1.4 ps (credits) on
the safe side and flat hold at FF is +4.6 ps (Top from placement to GDS, Tenth
run).

Not checked
-----------

The top's hold buffers were not classified. The slack without buffers rests
on placement parasitics and is an estimate. No run was made with changed
constraints, chain order or register file clocks, so the effect of each
proposed fix is a projection from the figures above. The flat timing's port
budgets still count from a partition flop where the top's sign-off counts
from a top flop.
