Top views against flat timing
=============================

Every port of the top is timed in the functional and BIST modes at SS, TT and
FF twice. Flat, the final top database is timed with the mode's constraints
and with the partitions by their Liberty views, as sign-off times it. With the
views, a wrapper netlist holds the top as the Liberty cell of its own view of
the corner, and the wrapper's constraints are those that an integrator applies
(Pambiche-ACT integration notes, Clocks). They carry the mode's drivers,
loads, derates, uncertainty and case values, and each port budget is moved
from the register that flat timing counts it from to the ``clk`` edge, by the
clock arrival at that register in the flat session. Every AXI4-Lite port but
``axi_phase`` takes two ``clk`` periods of setup.

The table below was written by ``scripts/top_views_timing.py`` (the command of
``make top-views-timing``) from the final databases of the seventeen-chain
layout of the flush count change (top at ``a2d57d9``, partition of the
release 1.2 build from an empty folder), with the top's views written from
the final top database by ``flow/views.tcl``, and is copied here unchanged.
Slack is in ps, and the worst port of each group is taken on each side, so
the two sides of a cell need not be one port. A positive difference means the
views read the group worse than flat timing. The script fails when a port that
flat timing times has no check or arc in the views, or when any port reads
better in the views than flat.

Every port that flat timing times has its checks and arcs in the views, at
every corner and in both modes. The ports budgeted against ``axi_clk`` read
11.8 to 45.5 ps worse in the views than flat. Flat timing takes the clock
reconvergence credit between a budget's reference register and the register
that the path reaches, which share the tree through the divider's gate. A
chip's master shares no part of the top's tree, so the views give no such
credit: at the sign-off budget of 0 ps they read hold into the AXI4-Lite
inputs at +9.6 ps at SS, +16.0 ps at TT and +19.6 ps at FF, where flat timing
reads +37.4, +45.2 and +49.5 ps.

The script fails on these views, on 382 port figures. Hold from the scan
inputs of the two east partitions' chains (``scan_in[0]`` to ``scan_in[23]``)
reads up to 12.5 ps better in the views than flat at SS, 8.7 ps at TT and 5.2
ps at FF, setup to their scan outputs up to 8.0 ps better, and setup to
``cpl_data`` up to 3.6 ps better at FF. The nets of the scan ports cross the
die. The chip's driver sees the whole of such a net as a lump at the pin,
where flat timing sees its resistance shield part of it, and the load on such
an output sees no wire behind the pin. The 4 ps guard of the views covers
neither. The other groups of ports against ``core_clk``, worst port against
worst port, read 1.6 to 6.4 ps worse in the views. On the final databases of
the release 1.2 build, views written without the divided clock's registers
(before ``flow/views.tcl`` deleted ``axi_clk``) failed the same script on
1,056 port figures without a check or arc, every AXI4-Lite port that the
design reads but ``axi_rst_n`` and ``axi_phase``, and on setup from
``axi_rst_n``, which they read 1,161 to 1,164 ps better, because their figure
holds only the divider's one-period path.

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Check
     - Ports timed flat
     - SS views (ps)
     - SS flat less views (ps)
     - TT views (ps)
     - TT flat less views (ps)
     - FF views (ps)
     - FF flat less views (ps)
     - Without a check or arc
   * - func
     - in axi
     - setup
     - 48
     - 16.9
     - +15.0
     - 64.6
     - +13.1
     - 90.2
     - +11.8
     - 0, 0, 0
   * - func
     - in axi
     - hold
     - 48
     - -9.6
     - +27.8
     - -16.0
     - +29.2
     - -19.6
     - +29.9
     - 0, 0, 0
   * - func
     - in control
     - setup
     - 2
     - 277.4
     - +2.6
     - 355.0
     - +3.1
     - 400.8
     - +3.4
     - 0, 0, 0
   * - func
     - in control
     - hold
     - 2
     - 61.1
     - +4.0
     - 34.3
     - +4.0
     - 17.0
     - +4.0
     - 0, 0, 0
   * - func
     - in events
     - setup
     - 142
     - 210.3
     - +2.8
     - 332.3
     - +3.3
     - 396.6
     - +3.5
     - 0, 0, 0
   * - func
     - in events
     - hold
     - 142
     - 28.4
     - +4.0
     - 13.3
     - +3.9
     - 3.5
     - +4.0
     - 0, 0, 0
   * - func
     - in flush
     - setup
     - 17
     - 256.3
     - +2.7
     - 373.5
     - +3.1
     - 441.1
     - +3.4
     - 0, 0, 0
   * - func
     - in flush
     - hold
     - 17
     - 36.6
     - +4.0
     - 19.1
     - +4.0
     - 6.8
     - +3.9
     - 0, 0, 0
   * - func
     - in readies
     - setup
     - 2
     - 85.0
     - +2.5
     - 229.7
     - +3.1
     - 310.7
     - +3.4
     - 0, 0, 0
   * - func
     - in readies
     - hold
     - 2
     - 49.0
     - +3.8
     - 27.0
     - +3.9
     - 12.5
     - +3.9
     - 0, 0, 0
   * - func
     - in scan
     - setup
     - 65
     - 129.2
     - +2.4
     - 213.3
     - +3.0
     - 265.5
     - +3.3
     - 0, 0, 0
   * - func
     - in scan
     - hold
     - 65
     - 19.7
     - +4.0
     - 16.2
     - +4.0
     - 6.5
     - +4.0
     - 0, 0, 0
   * - func
     - out axi
     - setup
     - 41
     - 1011.5
     - +45.5
     - 1122.5
     - +36.5
     - 1185.2
     - +31.2
     - 0, 0, 0
   * - func
     - out axi
     - hold
     - 41
     - 50.9
     - +43.8
     - 28.3
     - +35.3
     - 15.3
     - +30.2
     - 0, 0, 0
   * - func
     - out bist
     - setup
     - 2
     - 374.7
     - +1.6
     - 428.8
     - +1.9
     - 458.8
     - +1.9
     - 0, 0, 0
   * - func
     - out bist
     - hold
     - 2
     - 128.1
     - +4.1
     - 87.1
     - +4.4
     - 62.3
     - +4.8
     - 0, 0, 0
   * - func
     - out phase
     - setup
     - 1
     - 14.2
     - +16.6
     - 71.9
     - +14.2
     - 104.1
     - +12.6
     - 0, 0, 0
   * - func
     - out phase
     - hold
     - 1
     - 66.4
     - +15.1
     - 35.2
     - +13.1
     - 17.4
     - +11.7
     - 0, 0, 0
   * - func
     - out readies
     - setup
     - 4
     - 170.6
     - +3.5
     - 266.0
     - +4.2
     - 321.3
     - +4.2
     - 0, 0, 0
   * - func
     - out readies
     - hold
     - 4
     - 88.8
     - +3.3
     - 57.1
     - +3.8
     - 38.4
     - +4.0
     - 0, 0, 0
   * - func
     - out results
     - setup
     - 59
     - 125.0
     - +4.2
     - 229.8
     - +4.2
     - 290.1
     - +4.3
     - 0, 0, 0
   * - func
     - out results
     - hold
     - 59
     - 104.4
     - +3.7
     - 71.6
     - +4.0
     - 52.0
     - +4.0
     - 0, 0, 0
   * - func
     - out scan
     - setup
     - 65
     - 29.2
     - +4.1
     - 147.0
     - +4.1
     - 216.2
     - +4.2
     - 0, 0, 0
   * - func
     - out scan
     - hold
     - 65
     - 124.7
     - +2.5
     - 84.4
     - +2.9
     - 60.3
     - +3.2
     - 0, 0, 0
   * - mbist
     - in axi
     - setup
     - 48
     - 16.9
     - +15.0
     - 64.6
     - +13.1
     - 90.2
     - +11.8
     - 0, 0, 0
   * - mbist
     - in axi
     - hold
     - 48
     - -9.6
     - +27.8
     - -16.0
     - +29.2
     - -19.6
     - +29.9
     - 0, 0, 0
   * - mbist
     - in control
     - setup
     - 2
     - 277.4
     - +2.6
     - 355.0
     - +3.1
     - 400.8
     - +3.4
     - 0, 0, 0
   * - mbist
     - in control
     - hold
     - 2
     - 61.1
     - +4.0
     - 34.3
     - +4.0
     - 17.0
     - +4.0
     - 0, 0, 0
   * - mbist
     - in events
     - setup
     - 142
     - 210.3
     - +2.8
     - 332.3
     - +3.3
     - 396.6
     - +3.5
     - 0, 0, 0
   * - mbist
     - in events
     - hold
     - 142
     - 28.4
     - +4.0
     - 13.3
     - +3.9
     - 3.5
     - +4.0
     - 0, 0, 0
   * - mbist
     - in flush
     - setup
     - 17
     - 256.3
     - +2.7
     - 373.5
     - +3.1
     - 441.1
     - +3.4
     - 0, 0, 0
   * - mbist
     - in flush
     - hold
     - 17
     - 36.6
     - +4.0
     - 19.1
     - +4.0
     - 6.8
     - +3.9
     - 0, 0, 0
   * - mbist
     - in readies
     - setup
     - 2
     - 85.0
     - +2.5
     - 229.7
     - +3.1
     - 310.7
     - +3.4
     - 0, 0, 0
   * - mbist
     - in readies
     - hold
     - 2
     - 49.0
     - +6.4
     - 27.0
     - +5.2
     - 12.5
     - +4.1
     - 0, 0, 0
   * - mbist
     - in scan
     - setup
     - 65
     - 129.2
     - +2.4
     - 213.3
     - +3.0
     - 265.5
     - +3.3
     - 0, 0, 0
   * - mbist
     - in scan
     - hold
     - 65
     - 19.7
     - +4.0
     - 16.2
     - +4.0
     - 6.5
     - +4.0
     - 0, 0, 0
   * - mbist
     - out axi
     - setup
     - 41
     - 1011.5
     - +45.5
     - 1122.5
     - +36.5
     - 1185.2
     - +31.2
     - 0, 0, 0
   * - mbist
     - out axi
     - hold
     - 41
     - 50.9
     - +43.8
     - 28.3
     - +35.3
     - 15.3
     - +30.2
     - 0, 0, 0
   * - mbist
     - out bist
     - setup
     - 2
     - 374.7
     - +1.6
     - 428.8
     - +1.9
     - 458.8
     - +1.9
     - 0, 0, 0
   * - mbist
     - out bist
     - hold
     - 2
     - 128.1
     - +4.1
     - 87.1
     - +4.4
     - 62.3
     - +4.8
     - 0, 0, 0
   * - mbist
     - out phase
     - setup
     - 1
     - 14.2
     - +16.6
     - 71.9
     - +14.2
     - 104.1
     - +12.6
     - 0, 0, 0
   * - mbist
     - out phase
     - hold
     - 1
     - 66.4
     - +15.1
     - 35.2
     - +13.1
     - 17.4
     - +11.7
     - 0, 0, 0
   * - mbist
     - out readies
     - setup
     - 4
     - 170.6
     - +3.5
     - 266.0
     - +4.2
     - 321.3
     - +4.2
     - 0, 0, 0
   * - mbist
     - out readies
     - hold
     - 4
     - 88.8
     - +3.3
     - 57.1
     - +3.8
     - 38.4
     - +4.0
     - 0, 0, 0
   * - mbist
     - out results
     - setup
     - 59
     - 125.0
     - +4.2
     - 229.8
     - +4.2
     - 290.1
     - +4.3
     - 0, 0, 0
   * - mbist
     - out results
     - hold
     - 59
     - 104.4
     - +3.7
     - 71.6
     - +4.0
     - 52.0
     - +4.0
     - 0, 0, 0
   * - mbist
     - out scan
     - setup
     - 65
     - 29.2
     - +4.1
     - 147.0
     - +4.1
     - 216.2
     - +4.2
     - 0, 0, 0
   * - mbist
     - out scan
     - hold
     - 65
     - 124.7
     - +2.5
     - 84.4
     - +2.9
     - 60.3
     - +3.2
     - 0, 0, 0
