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
``make top-views-timing``) from the final databases of the release 1.2 build,
with the top's views written from the final top database by
``flow/views.tcl``, and is copied here unchanged. Slack is in ps, and the
worst port of each group is taken on each side, so the two sides of a cell
need not be one port. A positive difference means the views read the group
worse than flat timing. The script fails when a port that flat timing times
has no check or arc in the views, or when any port reads better in the views
than flat.

Every port that flat timing times has its checks and arcs in the views, at
every corner and in both modes. The ports budgeted against ``axi_clk`` read
11.7 to 45.8 ps worse in the views than flat. Flat timing takes the clock
reconvergence credit between a budget's reference register and the register
that the path reaches, which share the tree through the divider's gate: 41.4
ps on hold from ``axi_awaddr[4]`` at SS. A chip's master shares no part of the
top's tree, so the views give no such credit, and at the sign-off budget of 0
ps they read hold into the AXI4-Lite inputs at -12.6 ps at SS, -20.1 ps at TT
and -22.4 ps at FF, where flat timing reads +23.0, +16.2 and +8.6 ps.

The script fails on these views. Hold from the scan inputs of the two east
partitions' chains (``scan_in[0]`` to ``scan_in[23]``) reads up to 13.1 ps
better in the views than flat at SS, 9.0 ps at TT and 5.4 ps at FF, setup from
their scan outputs up to 8.9 ps better, and hold from ``rst_n`` up to 1.7 ps
better at SS. The nets of these ports cross the die (30.9 fF on
``scan_in[6]``). The chip's driver sees the whole of such a net as a lump at
the pin, where flat timing sees its resistance shield part of it, and the load
on such an output sees no wire behind the pin. The 4 ps guard of the views
covers neither. The other figures of the ports against ``core_clk`` read 0.1
to 22.9 ps worse in the views. Views written without the divided clock's
registers (before ``flow/views.tcl`` deleted ``axi_clk``) fail the same script
on 1,056 port figures without a check or arc, every AXI4-Lite port that the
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
     - 12.4
     - +15.0
     - 60.8
     - +13.0
     - 86.9
     - +11.9
     - 0, 0, 0
   * - func
     - in axi
     - hold
     - 48
     - -12.6
     - +35.7
     - -20.1
     - +36.4
     - -22.4
     - +31.0
     - 0, 0, 0
   * - func
     - in control
     - setup
     - 2
     - 269.6
     - +8.5
     - 343.0
     - +8.2
     - 386.6
     - +7.7
     - 0, 0, 0
   * - func
     - in control
     - hold
     - 2
     - 50.9
     - +4.1
     - 25.3
     - +4.1
     - 11.9
     - +4.0
     - 0, 0, 0
   * - func
     - in events
     - setup
     - 142
     - 141.5
     - +2.5
     - 279.5
     - +3.1
     - 353.1
     - +3.4
     - 0, 0, 0
   * - func
     - in events
     - hold
     - 142
     - 32.3
     - +4.1
     - 16.5
     - +4.1
     - 6.2
     - +4.0
     - 0, 0, 0
   * - func
     - in flush
     - setup
     - 17
     - 271.9
     - +2.4
     - 388.5
     - +2.9
     - 450.4
     - +3.3
     - 0, 0, 0
   * - func
     - in flush
     - hold
     - 17
     - 42.7
     - +4.0
     - 21.6
     - +4.1
     - 7.5
     - +4.0
     - 0, 0, 0
   * - func
     - in readies
     - setup
     - 2
     - 152.1
     - +2.4
     - 287.0
     - +2.9
     - 358.5
     - +3.3
     - 0, 0, 0
   * - func
     - in readies
     - hold
     - 2
     - 43.9
     - +4.0
     - 23.1
     - +4.1
     - 10.1
     - +3.9
     - 0, 0, 0
   * - func
     - in scan
     - setup
     - 64
     - 152.4
     - +2.4
     - 238.2
     - +2.9
     - 290.3
     - +3.3
     - 0, 0, 0
   * - func
     - in scan
     - hold
     - 64
     - 6.8
     - +4.0
     - 10.2
     - +4.1
     - 12.0
     - +4.1
     - 0, 0, 0
   * - func
     - out axi
     - setup
     - 41
     - 1060.1
     - +45.8
     - 1152.2
     - +36.6
     - 1205.3
     - +31.3
     - 0, 0, 0
   * - func
     - out axi
     - hold
     - 41
     - 52.8
     - +44.2
     - 30.4
     - +35.5
     - 17.6
     - +30.2
     - 0, 0, 0
   * - func
     - out bist
     - setup
     - 2
     - 359.5
     - +1.0
     - 418.6
     - +1.1
     - 451.5
     - +0.5
     - 0, 0, 0
   * - func
     - out bist
     - hold
     - 2
     - 136.1
     - +4.7
     - 92.8
     - +5.6
     - 67.2
     - +6.2
     - 0, 0, 0
   * - func
     - out phase
     - setup
     - 1
     - 19.2
     - +16.9
     - 75.8
     - +14.2
     - 107.2
     - +12.8
     - 0, 0, 0
   * - func
     - out phase
     - hold
     - 1
     - 61.7
     - +15.1
     - 31.6
     - +13.0
     - 14.5
     - +11.7
     - 0, 0, 0
   * - func
     - out readies
     - setup
     - 4
     - 35.7
     - +4.2
     - 183.9
     - +4.2
     - 256.2
     - +4.2
     - 0, 0, 0
   * - func
     - out readies
     - hold
     - 4
     - 86.2
     - +2.3
     - 54.2
     - +2.9
     - 35.7
     - +3.2
     - 0, 0, 0
   * - func
     - out results
     - setup
     - 59
     - 21.6
     - +4.3
     - 178.1
     - +4.3
     - 263.2
     - +4.3
     - 0, 0, 0
   * - func
     - out results
     - hold
     - 59
     - 106.7
     - +4.0
     - 72.9
     - +4.3
     - 52.5
     - +4.6
     - 0, 0, 0
   * - func
     - out scan
     - setup
     - 64
     - 16.2
     - +4.1
     - 143.5
     - +4.1
     - 216.9
     - +4.1
     - 0, 0, 0
   * - func
     - out scan
     - hold
     - 64
     - 144.5
     - +2.4
     - 97.9
     - +2.8
     - 69.5
     - +3.1
     - 0, 0, 0
   * - mbist
     - in axi
     - setup
     - 48
     - 12.4
     - +15.0
     - 60.8
     - +13.0
     - 86.9
     - +11.9
     - 0, 0, 0
   * - mbist
     - in axi
     - hold
     - 48
     - -12.6
     - +35.7
     - -20.1
     - +36.4
     - -22.4
     - +31.0
     - 0, 0, 0
   * - mbist
     - in control
     - setup
     - 2
     - 269.6
     - +8.5
     - 343.0
     - +8.2
     - 386.6
     - +7.7
     - 0, 0, 0
   * - mbist
     - in control
     - hold
     - 2
     - 50.9
     - +4.1
     - 25.3
     - +4.1
     - 11.9
     - +4.0
     - 0, 0, 0
   * - mbist
     - in events
     - setup
     - 142
     - 141.5
     - +2.5
     - 279.5
     - +3.1
     - 353.1
     - +3.4
     - 0, 0, 0
   * - mbist
     - in events
     - hold
     - 142
     - 32.3
     - +4.1
     - 16.5
     - +4.1
     - 6.2
     - +4.0
     - 0, 0, 0
   * - mbist
     - in flush
     - setup
     - 17
     - 271.9
     - +2.4
     - 388.5
     - +2.9
     - 450.4
     - +3.3
     - 0, 0, 0
   * - mbist
     - in flush
     - hold
     - 17
     - 42.7
     - +4.0
     - 21.6
     - +4.1
     - 7.5
     - +4.0
     - 0, 0, 0
   * - mbist
     - in readies
     - setup
     - 2
     - 152.1
     - +2.4
     - 287.0
     - +2.9
     - 358.5
     - +3.3
     - 0, 0, 0
   * - mbist
     - in readies
     - hold
     - 2
     - 43.9
     - +4.0
     - 23.1
     - +4.1
     - 10.1
     - +3.9
     - 0, 0, 0
   * - mbist
     - in scan
     - setup
     - 64
     - 152.4
     - +2.4
     - 238.2
     - +2.9
     - 290.3
     - +3.3
     - 0, 0, 0
   * - mbist
     - in scan
     - hold
     - 64
     - 6.8
     - +4.0
     - 10.2
     - +4.1
     - 12.0
     - +4.1
     - 0, 0, 0
   * - mbist
     - out axi
     - setup
     - 41
     - 1060.1
     - +45.8
     - 1152.2
     - +36.6
     - 1205.3
     - +31.3
     - 0, 0, 0
   * - mbist
     - out axi
     - hold
     - 41
     - 52.8
     - +44.2
     - 30.4
     - +35.5
     - 17.6
     - +30.2
     - 0, 0, 0
   * - mbist
     - out bist
     - setup
     - 2
     - 359.5
     - +1.0
     - 418.6
     - +1.1
     - 451.5
     - +0.5
     - 0, 0, 0
   * - mbist
     - out bist
     - hold
     - 2
     - 136.1
     - +4.7
     - 92.8
     - +5.6
     - 67.2
     - +6.2
     - 0, 0, 0
   * - mbist
     - out phase
     - setup
     - 1
     - 19.2
     - +16.9
     - 75.8
     - +14.2
     - 107.2
     - +12.8
     - 0, 0, 0
   * - mbist
     - out phase
     - hold
     - 1
     - 61.7
     - +15.1
     - 31.6
     - +13.0
     - 14.5
     - +11.7
     - 0, 0, 0
   * - mbist
     - out readies
     - setup
     - 4
     - 35.7
     - +4.2
     - 183.9
     - +4.2
     - 256.2
     - +4.2
     - 0, 0, 0
   * - mbist
     - out readies
     - hold
     - 4
     - 86.2
     - +2.3
     - 54.2
     - +2.9
     - 35.7
     - +3.2
     - 0, 0, 0
   * - mbist
     - out results
     - setup
     - 59
     - 21.6
     - +4.3
     - 178.1
     - +4.3
     - 263.2
     - +4.3
     - 0, 0, 0
   * - mbist
     - out results
     - hold
     - 59
     - 106.7
     - +4.0
     - 72.9
     - +4.3
     - 52.5
     - +4.6
     - 0, 0, 0
   * - mbist
     - out scan
     - setup
     - 64
     - 16.2
     - +4.1
     - 143.5
     - +4.1
     - 216.9
     - +4.1
     - 0, 0, 0
   * - mbist
     - out scan
     - hold
     - 64
     - 144.5
     - +2.4
     - 97.9
     - +2.8
     - 69.5
     - +3.1
     - 0, 0, 0
