Release 1.0
===========

Release 1.0 is commit ``0662867``. It was cloned into a new checkout with an
empty build folder and built by one ``make signoff`` on 8 threads, which ran
synthesis to GDS at both levels, the top's ECO stage, the timing views,
``signoff run`` at each level and the project's own checks. It took 7,350 s
(09:55 to 11:58 UTC). The make target ended with exit status 2, because the
own checks failed on flat timing. Its verdict lines were::

    SIGNOFF PASS act_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS act_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    four_state: PASS
    scan_shift: PASS: 12 chains, longest 298 flops, every pattern shifted through
    scan_shift: PASS: 64 chains, longest 391 flops, every pattern shifted through
    check_targets: PASS
    check_floorplan: tracker: PASS
    check_floorplan: top: PASS
    mode func FF hold: worst slack -14.8 ps, TNS -299.8 ps, 36 failing endpoints
    flat_timing: FAIL
    ir_levels: PASS: 2 supply nets
    checks: FAIL

The comparison of the bump feed points written from the final top's grid with
``signoff/act_top_bumps.toml`` found no difference. The final partition netlist
is byte-identical to that of partition run 9, and the final top netlist to
that of top run 9, which was built from the same scripts in a separate build
folder.

The figures that the two sign-off runs wrote:

.. list-table::
   :header-rows: 1

   * - Figure
     - act_tracker
     - act_top
   * - Setup slack, worst mode at SS
     - +13.2 ps
     - +12.5 ps
   * - Hold slack, worst mode and corner
     - +4.8 ps
     - +3.0 ps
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
   * - BIST cycles, idle latency, events a cycle
     - 5,128, 10, 3
     - 5,128, 10, 3

The release commit's own record and release bars were then run in the same
checkout, each level in a run of its own with its own output folder, first
with ``--record`` (which writes ``runs/signoff.csv``, committed after the
release) and then with ``--release``::

    SIGNOFF PASS act_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS act_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS act_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS act_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutation groups caught 100% of all mutants and 95% of the control ones at
both levels. The survivors are 107 at the top and 110 in the partition
(Mutation runs). ``make handoff`` on the final databases of partition run 9
and top run 9, whose netlists equal the release run's, wrote 28 files
and its manifest at ``0662867`` with a clean tree. CI (``.ci/run``) was not
timed on the release commit itself. The later commits change only documents,
run records and one reporting script.

What the release does not include
---------------------------------

The design is not signed off, because flat timing misses hold at FF by
14.8 ps on 36 inputs of ``u_tracker_sw`` (``signoff/pending``, Top from
placement to GDS, Ninth run). The partition's timing views read those paths
22 ps better, so sign-off and the top's hold ECO, which time with the views,
pass them. No fix was run. Everything else that ``make signoff`` runs passed.
The register files' figures rest on their typical-only model and are
estimates, as are the drop and power figures that depend on them.
