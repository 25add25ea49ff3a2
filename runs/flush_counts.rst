Flush count change
==================

Release 1.2 answered a window flush with status 0 while 2,048 counts that it
waited for were outstanding, because 1,023 open operations and 1,025 lost
ones wrapped the 11-bit window count to zero, and it dropped the fourth
release that waited with a flush in the request buffer, so that flush was
never answered. The change widens the window counts to 12 bits, counts the
lost operations that hold counts unreleased and holds opens at 2,048 of
either kind, and counts the waiting releases in 12 bits (commits ``27688bd``
and ``09c595b``; Pambiche-ACT specification, Release after a double-bit
error). The bench's new tests fail on the RTL of release 1.2 and pass on the
change:

.. code-block:: none

   count_wrap:    ERROR cycle 39168: flush tag 1 (kind 1 object 0, taken at cycle 39164) answered while 2048 operations opened before it are outstanding
   release_depth: ERROR cycle 1031: flush tag 1 not answered within 200 cycles
                  ERROR cycle 6121: flush tag 1 not answered within 200 cycles
   lost_hold:     ERROR cycle 27209: open not held at 2048 lost operations: 0 transmit events left, tx_ready 1, completion seen

``lost_hold`` also fails on copies of the changed RTL with either figure's
increment removed, with the limit at 2,047 or 2,049, with ``cpl_ready``
dropped from either count, with the hold one edge late and with the release
kind ignored in either figure.

Build
-----

The partition's databases are those of the release 1.2 build from an empty
folder (``make -j2 THREADS=8 signoff`` at ``ea09179``, 03:25 to 06:20 UTC),
because the partition's synthesized netlist at ``09c595b`` is byte-identical
to that build's (``cmp`` of ``build/tracker/synth/act_tracker.v``). The top
was built once from synthesis to its final set by ``make final-top
THREADS=8`` at ``09c595b``, with the partition's files held by ``make -o``
(04:15 to 06:23 UTC). Detailed routing ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.2
     - Flush count change
   * - Cells after synthesis
     - 43,531
     - 46,729 (flush logic 8,702 to 10,174, window counts 9,515 to 11,175)
   * - Setup slack, worst mode at SS
     - +8.6 ps
     - +10.5 ps
   * - Hold slack, worst mode at FF
     - +2.6 ps
     - +3.2 ps
   * - Power on the workload (estimate)
     - 98.342 mW
     - 98.719 mW
   * - Clock transition, worst at TT
     - 27.5 ps
     - 27.8 ps
   * - Hold buffers
     - 1,642
     - 2,213 (scan 946, partition and register file inputs 529, ports 297, register to register 441)
   * - Longest top scan chain
     - 393
     - 405, in 15 of 16 chains

Sign-off and own checks
-----------------------

``signoff run --record`` gave ``SIGNOFF PASS act_top: 29 passed`` and
``SIGNOFF PASS act_tracker: 28 passed``, and ``--release`` gave ``SIGNOFF PASS
act_top: 30 passed`` and ``SIGNOFF PASS act_tracker: 29 passed``. The top's drop with the feed points
of its own grid is 0.830% VDD and 0.964% VSS, 0.980% and 1.115% with the
partition's (ir-levels).

The own checks on the same databases passed except two. ``check-floorplan``
and ``scan-shift`` fail the top, whose 16 chains now hold 6,473 flops, 405 in
15 of them against 400. The 191 flops of the change (64 window count bits,
120 release count bits, 27 for the lost figures and the hold) pushed them
over, so the top needs a seventeenth chain, whose port pair changes its pins,
or fewer flops, and another layout. four-state, check-targets, flat-timing
(setup +11.5 ps at SS, hold +4.1 ps at FF in every mode), ir-levels and
clock-pins passed. abstract-timing found no group better in the
views. top-views-timing, on the top's views written with the AXI4-Lite
checks and arcs, found every port timed, and failed on 360 figures that read
better in the views than flat: the scan ports of the east partitions' chains
(up to 13.0 ps of hold at SS) and ``cpl_data`` (up to 5.3 ps of setup at FF),
where the release 1.2 build's views read ``rst_n`` instead of ``cpl_data``.

Bump feed points
----------------

The from-empty build of release 1.2 passed sign-off at both levels and every
own check, and ``make signoff`` still ended with status 2, because
``signoff/act_top_bumps.toml`` was written from the grid of top run 8. The
partition outline of release 1.2 (103.680 um wide, from 105.408) moved the
die's centre and with it the bump arrays, so 128 VDD and 127 VSS points
differed from those that ``scripts/bump_sources.py`` writes from the final
top. Release 1.2's drop figures therefore rest on feed points from the older
outline. The file is regenerated from the final top of this build, whose
grid gives the same points as the release 1.2 build's.

Seventeen top chains
--------------------

``TOP_SCAN_CHAINS`` went from 16 to 17, which adds ``scan_in[64]`` and
``scan_out[64]`` on the west edge (commit ``37fb078``). The top was first built
through placement on the same partition databases (``make place-top
THREADS=8``, 10 minutes), where the floorplan check passed with 65 chains, the
longest 381, and placement timing in the functional mode met by +5.9 ps,
against +27.1 ps at the placement of the 16-chain top.

The layout was then finished by one ``make -j2 THREADS=8 signoff`` at
``a2d57d9`` (08:53 to 11:12 UTC), with the partition's files held by ``make
-o``. The stamps of the placement trial's synthesis, floorplan and placement
matched the inputs of ``a2d57d9`` by content, so the run started at the
clock tree. Detailed routing and the ECO stage's routing ended with 0
violations. The partition's ``signoff run`` in the same command gave
``SIGNOFF PASS act_tracker: 29 passed``, the top's ``SIGNOFF PASS act_top: 30
passed``, the bump feed points written from the final top equalled
``signoff/act_top_bumps.toml``, and ``make checks`` ended with ``checks:
PASS``.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Sixteen chains (``09c595b``)
     - Seventeen chains (``a2d57d9``)
   * - Cells after synthesis
     - 46,729
     - 46,730
   * - Setup slack, worst mode at SS
     - +10.5 ps
     - +12.7 ps
   * - Hold slack, worst mode at FF
     - +3.2 ps
     - +4.5 ps
   * - Power on the workload (estimate)
     - 98.719 mW
     - 98.680 mW
   * - Clock transition, worst at TT
     - 27.8 ps
     - 30.2 ps
   * - Hold buffers
     - 2,213
     - 1,452 (scan 754, partition and register file inputs 178, ports 344, register to register 176)
   * - Longest top scan chain
     - 405, in 15 of 16 chains
     - 381
   * - Drop at the partitions, top / sum with the partition
     - 0.830% / 0.980% VDD, 0.964% / 1.115% VSS
     - 0.830% / 0.980% VDD, 0.964% / 1.115% VSS

The own checks on the final databases::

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
ps at FF in every mode. ``make abstract-timing`` found no group and no pin
better in the partition's views (1.1 to 5.9 ps worse at SS, 2.4 to 5.2 ps at
FF). ``make views-top THREADS=4`` wrote the top's views, and ``make
top-views-timing`` found a check or arc for every port and failed on 382
figures that read better in the views than flat: hold from ``scan_in[0]`` to
``scan_in[23]`` by up to 12.5 ps at SS, setup to their ``scan_out`` by up to
8.0 ps at FF, and setup to ``cpl_data`` by up to 3.6 ps at FF. ``make
handoff`` passed (28 files), and ``make port-budgets`` and ``make
bist-map-final`` wrote the figures of the integration notes and the BIST and
scan map.

``signoff run --record`` at ``a2d57d9`` gave ``SIGNOFF PASS act_top: 29
passed`` and ``SIGNOFF PASS act_tracker: 28 passed``, and ``--release`` gave
``SIGNOFF PASS act_top: 30 passed`` and ``SIGNOFF PASS act_tracker: 29
passed``, with ``signoff/pending`` holding only the top's hold buffers and the
top views' comparison with flat timing.
