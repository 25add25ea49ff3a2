Integration notes
=================

Pambiche-ACT is integrated as one hard block, ``act_top``, which holds four
copies of the hardened partition ``act_tracker`` around a vertical spine and
two target-count macros in a strip at its north edge. This document gives what
an integrator and the implementation flow need beyond the interface
specification (Pambiche-ACT interface, all sections): outlines, clocks, resets,
modes, port budgets at both levels, scan and BIST hook-up, power and the
keep-out. Figures marked as estimates come from placed databases with
placement parasitics, from the partition's timing views, or from the register
file's typical-only model.

Outlines
--------

Partition
~~~~~~~~~

The partition outline is set by 54% utilization, counted as standard cells,
tap cells and macros over the core area, and is derived afresh from every
synthesis of the partition.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesized cell area (36,000 cells)
     - 4,262 um2
   * - Placed over synthesized cell area (synthesis buffers removed, repair buffers added)
     - 0.98
   * - 4,508 scan flip-flops, each 0.073 um2 larger than its plain flip-flop
     - 329 um2
   * - Four register files of 8.36 x 33.6 um
     - 1,124 um2
   * - Tap cells (1,658 in the placed partition)
     - 48 um2
   * - Core area at 54%
     - 10,500 um2
   * - Die (height 11 x 8.64 um, width 66 x 1.728 um)
     - 114.048 x 95.040 um
   * - Core, inset by 0.432 um at the sides and 0.54 um at top and bottom
     - 113.184 x 93.960 um

The width is a multiple of 1.728 um, the least common multiple of the site
width (0.054 um) and the vertical track pitches of M1 to M7 (0.036, 0.048 and
0.064 um), so both mirror images keep whole sites. The height is a multiple of
8.64 um, the least common multiple of a row pair (0.54 um) and the M4 and M6
track pitches (0.048 and 0.064 um). Every pin lies on the west edge on M4 or
M6, and mirroring about a vertical axis leaves their heights unchanged, so the
pins of the MY copies land on the top's M4 and M6 tracks as those of the R0
copies do. The vertical tracks inside a mirrored copy are off the top's grid by
half a pitch on some layers. This is harmless because the top routes nothing
below M7 over a partition.

The four register files stand in two columns in R0, each with its pins facing
west toward the partition's pin edge. Bank 1's column is against the east core
edge and bank 0's column in the middle, each column with its state macro above
its acks macro, 1.08 um apart and centred vertically. Bank 0's column is placed
where the area to its west holds bank 0 with the lane, merge and BIST logic,
and the area to its east holds bank 1, measured on the synthesized netlist.

Pins are spread along the west edge, alternating between M4 and M6:

.. list-table::
   :header-rows: 1

   * - Stretch of the west edge (share of its height)
     - Pins
   * - 4% to 45%
     - ``lane_tx_*``, ``lane_rx_*``, ``lane_rt_*``, ``credit_return``
   * - 45% to 55%
     - ``clk``, ``rst_n``, ``inject_*``, ``bist_*``, ``scan_*``
   * - 55% to 96%
     - ``ret_*``, ``init_done``, ``proto_err``, ``stale``, ``ecc_corr``, ``ecc_uncorr``

Lanes come from the south end of the spine and retire records go to its north
end, which is why they take the lower and the upper part of the edge in every
copy.

Top
~~~

The top's die follows from the partition outline and these rules: a 24.192 um
spine between the columns, a core margin of 0.864 um at the sides and 1.08 um
at top and bottom, partitions on the 0.192 um grid of the M4 and M6 tracks and
8.64 um apart in height, the east column at least 40 um above the south edge,
and a strip of at least 60 um north of the west column.

.. list-table::
   :header-rows: 1

   * - Item
     - Position (lower left, um)
     - Orientation
   * - ``u_tracker_sw``
     - 0.864, 1.152
     - MY
   * - ``u_tracker_nw``
     - 0.864, 104.832
     - MY
   * - ``u_tracker_se``
     - 139.104, 44.352
     - R0
   * - ``u_tracker_ne``
     - 139.104, 148.032
     - R0
   * - Keep-out, 20 x 30 um
     - 142.008, 0
     - none
   * - Die
     - 254.016 x 261.090
     -

The channels between the north and south partitions of a column are 8.64 um
wide. The spine runs from x = 114.912 to 139.104 um, so its centreline is at
127.008 um and the keep-out's west edge is 15 um east of it. The south pins sit
on the 27.1 um of south edge between the south-west partition and the
keep-out. The north strip above the west column is 60.1 um tall and holds the
target-count macros in MY, pins facing the spine, each with its fold pipeline
on its pin side in a channel sized from the fold's cell area at 55% density.
The strip was 43.4 um tall until the first global route of the top with the
reviewed RTL overflowed there 1,186 times (record: Top from placement to GDS).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Stretch
     - Layers
   * - south
     - ``tx_*``, ``clk``, ``rst_n``, ``rx_*``, ``rt_*``
     - between the south-west partition and the keep-out
     - M5, M7
   * - north
     - ``flreq_*``, ``flrsp_*``, ``cpl_*``
     - from 30 um west of the spine to the spine's east side
     - M5, M7
   * - west
     - ``axi_*``, ``bist_*``, ``scan_*``
     - beside the north strip
     - M4, M6

Clocks
------

``core_clk`` is defined on port ``clk``. ``axi_clk`` is a generated clock on
the GCLK pin of the integrated clock gate inside ``u_clock_div``, found in the
constraints by its cell type and instance path. In the functional and BIST
modes it is defined with edges 1, 2 and 5 of ``core_clk``: it rises at every
second rising edge of ``core_clk`` and stays high for half a ``core_clk``
period, which is the gate's real waveform. Its source is the clock port rather
than the gate's CLK pin, because OpenSTA does not return from a generated
clock whose source is the CLK pin of the gate that produces it. In shift mode
``scan_mode`` holds the gate open and ``axi_clk`` is ``core_clk`` divided by
one.

Paths between ``core_clk`` and ``axi_clk`` are timed in one ``core_clk``
period in both directions. ``axi_phase`` is the gate's enable register and is
timed as an AXI4-Lite output against ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``core_clk`` period, functional and BIST modes
     - 1,176 ps
   * - ``axi_clk`` period, functional and BIST modes
     - 2,352 ps
   * - Both clocks in shift mode
     - 10,000 ps
   * - Uncertainty
     - 35 ps setup, 8 ps hold
   * - Derates
     - 5% early and late on cells and nets, 10% on the register files

Resets
------

``rst_n`` is registered once at the top and once more inside each partition
before use. ``axi_rst_n`` is timed against ``axi_clk``, since the AXI4-Lite
master drives it, and also reaches the clock divider in the core domain, where
it has one ``core_clk`` period less the AXI budget. Both are synchronous and
carry ordinary input budgets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Case values
     - Clocks
   * - func
     - ``constraints/act_top_func.sdc``, ``constraints/act_tracker_func.sdc``
     - ``scan_en``, ``scan_mode``, ``bist_mode`` = 0
     - 1,176 ps
   * - shift
     - ``constraints/act_top_shift.sdc``, ``constraints/act_tracker_shift.sdc``
     - ``scan_en``, ``scan_mode`` = 1
     - 10,000 ps, ``axi_clk`` undivided
   * - mbist
     - ``constraints/act_top_mbist.sdc``, ``constraints/act_tracker_mbist.sdc``
     - ``bist_mode`` = 1, ``scan_en``, ``scan_mode`` = 0
     - 1,176 ps

The implementation flow reads a separate file for each level
(``act_top_flow.sdc``, ``act_tracker_flow.sdc``) with the functional clocks and
budgets and no case analysis, so that placement and repair serve the
functional, BIST and shift paths together, the last at the functional period,
and buffer every test pin. At the partition it also drives the clock port
ideally, because the partition's timing views are written from it and a
driving cell on the clock port would be counted into every arc of the views.
Sign-off reads only the three mode files.

Port budgets
------------

Top
~~~

Budgets count from the mean clock arrival at the registers, through
``at_mean_arrival`` of the sign-off tool's constraint helpers. Before the clock
tree is built this gives the clock alone. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay (max)
     - Output delay (max)
     - Clock
   * - ``tx_*``, ``rx_*``, ``rt_*``
     - 530 ps
     - 590 ps (``*_ready``)
     - ``core_clk``
   * - ``cpl_*``, ``flrsp_*``
     - 530 ps (``*_ready``)
     - 590 ps
     - ``core_clk``
   * - ``flreq_*``
     - 470 ps
     - 590 ps (``flreq_ready``)
     - ``core_clk``
   * - ``axi_*``, ``axi_rst_n``, ``axi_phase``
     - 940 ps
     - 940 ps
     - ``axi_clk``
   * - ``scan_in``, ``scan_out`` in shift mode
     - 4,000 ps
     - 4,000 ps
     - ``core_clk``
   * - ``rst_n``, ``scan_*``, ``bist_*`` otherwise
     - 530 ps
     - 590 ps
     - ``core_clk``

Every minimum delay is 0 ps.

Partition
~~~~~~~~~

Every partition input is registered at the partition's boundary and comes from
a register in the spine, so an input path is one ``core_clk`` period from a
top register to a partition register. Of the 1,141 ps left after the 35 ps
uncertainty, the top takes 700 ps for the spine and the partition 441 ps.
Every partition output leaves a register at the boundary, and the top's retire
queue bypass and completion merge follow the pin within the same period, so
outputs leave 800 ps to the top and take 341 ps inside the partition.
Every partition input is driven by a top register or by the top's input
buffer through the spine, which takes at least 20 ps at FF, so the partition's
inputs carry a minimum delay of 20 ps and its outputs one of 0 ps. The top's
flat timing checks the whole path. In the partition's sixth routed run, the
shift-mode path from ``bist_mode`` to a register file's read enable missed
hold at FF by 1.0 ps against a minimum delay of 0 ps.

The figures were checked on the placed databases, with placement parasitics
and ideal clocks at both levels, and with the partition's views carrying its
own clock tree latency of about 225 ps. The top's side of the retire path
overruns its share by up to 29 ps on some bits. Those bits leave the
partition well inside its own share, so the whole path meets, but the split
must be revisited once both levels have clock trees.

.. list-table::
   :header-rows: 1

   * - Path
     - Placed figure
     - Share
   * - lane register at the spine's south end to the north-east partition's lane pins, the longest spine run
     - 313 ps (65 ps clock-to-output, the rest buffered wire)
     - 700 ps
   * - partition lane pin to lane register
     - at most 206 ps (235 ps of slack)
     - 441 ps
   * - partition retire register to its pins
     - at most 220 ps (121 ps of slack)
     - 341 ps
   * - south-west partition's retire pins through the bypass and merge to a fold or retire queue register
     - up to 829 ps
     - 800 ps

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget outside the partition
     - Clock
   * - inputs: ``rst_n``, ``lane_*``, ``ret_credit``, ``inject_*``, ``bist_*``, ``scan_en``
     - 700 ps input delay
     - ``core_clk``
   * - outputs: ``credit_return``, ``ret_*``, ``init_done``, ``proto_err``, ``stale``, ``ecc_corr``, ``ecc_uncorr``, ``bist_done``, ``bist_fail``
     - 800 ps output delay
     - ``core_clk``
   * - ``scan_in``, ``scan_out`` in shift mode
     - 4,000 ps each way
     - ``core_clk``
   * - ``scan_in`` otherwise
     - 700 ps input delay
     - ``core_clk``
   * - ``scan_out`` otherwise
     - 800 ps output delay, because the path goes on to the top's ``scan_out`` port and its 590 ps of output delay
     - ``core_clk``

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF, as a spine
buffer presents them. Minimum delays are 0 ps.

Scan
----

Every flip-flop is a scan flip-flop (``SDFHx1`` to ``SDFHx3``). Synthesis maps
registers to plain flip-flops with an inverted output only, and after
floorplanning each is replaced by the scan flip-flop of the same drive, with
its scan enable on ``scan_en``. After global placement the chains are stitched
by location: the flip-flops of each clock net are cut into vertical strips of
equal count, one strip a chain, each walked from south to north, so no chain
crosses between ``core_clk`` and ``axi_clk``. A scan port that placement left
without a buffer gets one beside it. The scan flip-flops have only an inverted
output, so the data inverts at every stage of a chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flip-flops
     - Longest chain
   * - partition
     - ``TRACKER_SCAN_CHAINS`` = 12
     - 4,508
     - 376
   * - top, own chains
     - ``TOP_SCAN_CHAINS`` = 16
     - 5,924 (106 on ``axi_clk``)
     - 388

The partition chains reach the top's ``scan_in`` and ``scan_out`` bits
12 x partition to 12 x partition + 11 in the RTL. The top's own chains take
bits 48 to 63, whose outputs the RTL ties low; the stitching removes the tie
and drives each output from its chain's last flip-flop. Fifteen chains carry
the ``core_clk`` flip-flops and one the ``axi_clk`` flip-flops.

Memory BIST
-----------

``bist_mode`` and ``bist_start`` go from the west pins to every partition and
to the top's controller. Each partition returns ``bist_done`` and a fail bit
for each of its four macros, and the top combines them with its own. In the
BIST mode the collars select the controllers, so the paths from the
controllers into the macros are timed in place of the functional ones.

Power
-----

The partition's grid has M1 and M2 rails on every row, M5 straps (0.12 um,
2.16 um pitch) and M6 straps (0.288 um, 4.32 um pitch). The M6 straps are the
supply pins. The register files' M4 rails join the M5 straps that cross them.

The top carries the same rails and M5 and M6 straps for its own cells, M7
straps (0.544 um, 10.8 um pitch) over the whole die, which join the partitions'
M6 pins, and a mesh of 1.6 um straps at a 25 um pitch on M8 and M9, which carry
power only. The vias from M6 to M7 use a cut pitch of 0.078 um and those from
M8 to M9 a cut pitch of 0.114 um, because the default arrays break the via
spacing and wire rules there. Static drop is modelled with bumps of each
supply at a 50 um pitch, the VSS array offset from the VDD array by 25 um in
both directions, so the 25 um M9 pitch puts a strap of the bump's own supply
under every bump. Each bump feeds its strap at 2 um steps over its 16 um pad
(signoff/act_top_bumps.toml, generated by scripts/bump_sources.py). The drop limit of 3% is shared as 1.0% inside the partition
and 2.0% at the top.

Keep-out
--------

The 20 x 30 um keep-out for the thermal and process monitor sits against the
south edge with its west edge 15 um east of the spine's centreline. It holds
a placement blockage, routing blockages on M1 to M7 and no rows, so neither
cells nor the top's rails and straps below M8 enter it. Only the M8 and M9
mesh crosses it.

Placement results
-----------------

Both levels are placed at the slow corner (SS, 0.63 V, 100 C) with the derates
and uncertainty above, on 8 threads. The top is placed with the partition's
timing views, written from a clock-tree database of the partition, so its
figures are estimates. All figures are before the clock tree of the level
itself, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - WNS
     - TNS
     - Utilization
     - Database
   * - partition, func
     - +1.8 ps
     - 0
     - 53.6%
     - ``build/tracker/place/act_tracker.odb``
   * - partition, mbist
     - +1.8 ps
     - 0
     - 53.6%
     - ``build/tracker/place/act_tracker.odb``
   * - top, func
     - +9.8 ps
     - 0
     - 81.2% with partitions and macros
     - ``build/top/place/act_top.odb``
   * - top, mbist
     - +10.0 ps
     - 0
     - 81.2% with partitions and macros
     - ``build/top/place/act_top.odb``

The partition's worst paths start at bank 0's read data register
(``u_bank0/state_read``) and end at its update registers (``update_acks``,
``flag_held``, ``flag_open``). They pass through the SEC-DED syndrome and
correction in ``u_bank0/u_decode``, about 450 ps of XOR trees, and then the
open, cookie and bitmap checks and the bitmap merge. The same paths in bank 1
have about 35 ps more slack, because bank 0 shares the area west of its column
with the lane, merge and BIST logic. Paths out of the register files have
870 ps of slack and paths into them at least 331 ps, against the required
50 ps. At the top the worst paths run from the fold queue of ``u_fold_hi``
to the flush logic's target epoch bits, from the partitions' scan outputs to
the scan output pins, and from the retire queues into both fold queues.
Register file paths there have at least 717 ps of slack.
