Own checks seen to fail
=======================

Every check that the project writes was run once on a bad input, in a
scratch copy that was not committed, to show that it fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``scripts/check_floorplan.py``
     - ``u_bank1_state`` turned to MY and moved 5 um in a copy of the placed partition
     - "in MY, pins must face west (R0)", "bank 1 macros are not in one column", "bank 1's column is not at the outer edge", exit 1
   * - ``scripts/scan_shift.py``
     - one flop's scan enable tied low; one scan input opened; a floorplan database
     - "31 of 64 bits differ"; a broken chain with "376 scan flops ... in no chain"; "no chain is stitched"; exit 1 each
   * - ``scripts/four_state.py``
     - an RTL copy with the reset of ``axi_bvalid`` removed
     - unknown ``axi_bvalid`` at cycles 9 to 13, exit 1
   * - ``scripts/check_targets.py``
     - a utilization tolerance of 0.3 points
     - "MISS partition utilization 53.4%", exit 1
   * - ``scripts/flat_timing.tcl``
     - a missing partition netlist; the placed databases before hold repair
     - an error naming the missing input; hold misses at the fast corner (-10.4 ps), exit 1
   * - ``scripts/bist_map.py``
     - a floorplan database; a top database with 60 scan inputs against 64 in the RTL
     - "not stitched"; the port count mismatch, exit 1
   * - ``make model``
     - the flush model without handle flags, the bank model with two forwarding stages, epochs read at the bank
     - each run fails as its expectation in the make fragment says, and ``make model`` checks that it does

The SLVT share in ``scripts/check_targets.py`` has only been seen to pass,
because the flow maps to LVT alone and no database with SLVT cells exists yet.
