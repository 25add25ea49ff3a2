Release 1.1
===========

Release 1.1 is commit ``1080521``. Its design and flow are those of
``69aaeb3``, which was cloned into a new checkout with an empty build folder
and built by one ``make signoff`` on 8 threads: synthesis to GDS at both
levels, the top's ECO stage, the timing views, ``signoff run`` at each level
and the project's own checks. It took 7,872 s (15:40 to 17:51 UTC) and ended
with exit status 0. The release commit differs from ``69aaeb3`` only in run
records, documents and ``signoff/pending``, which it empties. Its verdict
lines were::

    SIGNOFF PASS act_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS act_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    four_state: PASS
    scan_shift: PASS: 12 chains, longest 298 flops, every pattern shifted through
    scan_shift: PASS: 64 chains, longest 391 flops, every pattern shifted through
    check_targets: PASS
    check_floorplan: tracker: PASS
    check_floorplan: top: PASS
    flat_timing: PASS
    ir_levels: PASS: 2 supply nets
    checks: PASS

The comparison of the bump feed points written from the final top's grid with
``signoff/act_top_bumps.toml`` found no difference. The final partition netlist
is byte-identical to that of release 1.0 (partition run 9), and the final top
netlist to that of top run 10, which was built from the same scripts in a
separate build folder.

The figures that the two sign-off runs wrote:

.. list-table::
   :header-rows: 1

   * - Figure
     - act_tracker
     - act_top
   * - Setup slack, worst mode at SS
     - +13.2 ps
     - +13.9 ps
   * - Hold slack, worst mode and corner
     - +4.8 ps
     - +2.2 ps
   * - Clock slew at TT
     - 16.0 ps
     - 17.9 ps
   * - Synthesized cells
     - 25,213
     - 43,484
   * - Cell area
     - 3,572.6 um2
     - 6,125.8 um2
   * - Die area
     - 9,107.3 um2
     - 57,719 um2
   * - Power on the workload (SS)
     - 33.1 mW
     - 157.3 mW
   * - Line and branch coverage
     - 100% / 100%
     - 99.6% / 99.0%
   * - Mutants caught, all and control
     - 100% / 95%
     - 100% / 95%
   * - BIST cycles, idle latency, events a cycle
     - 5,128, 10, 3
     - 5,128, 10, 3

The release commit's own record and release bars were then run in the same
checkout, updated to ``1080521`` with the build folder kept, each level with
its own output folder, first with ``--record`` (which writes
``runs/signoff.csv``, committed after the release) and then with
``--release``::

    SIGNOFF PASS act_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS act_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS act_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS act_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's recorded figures equal those of release 1.0. ``make handoff``
in the same checkout, reset to ``1080521`` with a clean tree, wrote 28 files
and its manifest::

    handoff: PASS: 28 files in build/handoff, commit 1080521c6675 (clean tree)

Its check that the resolved constraints time as the written ones read the
top's shift mode at SS with a hold slack of -272.15 ps on both. That session
reads the kit's clock gate models as they are, in which OpenSTA passes no
rising edge through the divider's gate in shift mode (Flat timing and the
partition's hold buffers, Clock gate in shift mode); the figure is a
comparison between the two files, not a timing result, and sign-off and flat
timing time that mode with the gate open. The BIST and scan map was written
again from the release databases (``scripts/bist_map.py``); only two chains'
counts of BIST controller flip-flops changed.

Hold across the levels at FF, the miss of release 1.0, passes with +4.6 ps in
every mode: its cause was traced to the partition's views, which had neither
the derates nor the clock edge that the top delivers, and to a top that drove
the four partition clock pins with one buffer (Top from placement to GDS,
Tenth run). ``signoff/pending`` is empty.

What the release does not include
---------------------------------

* The register files' figures rest on their typical-only model and are
  estimates, as are the drop and power figures that depend on them.
* The partition's views read hold at the partition's outputs 6.6 to 7.1 ps
  better than flat timing at FF, because each output's clock-to-output table
  holds the latest arrival only. Flat timing passes these paths (Pambiche-ACT
  integration notes, What was not checked).
* CI (``.ci/run``) was not timed on the release commit itself. On a clean
  clone of ``ab30a1a``, with an empty HOME and only the system paths, it
  printed "ci: 9 passed, 0 failed" in 669 s. The commits after the release
  change run records, the top's clock-tree stamp order, the pytest install of
  ``.ci/run`` and the default of ``FLOW_HOME``; none changes a result of a
  build from an empty folder.
