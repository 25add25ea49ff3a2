Placement of both levels
========================

Both levels were taken through placement with ``make place`` (8 threads) at
commit ``5d87067``. Timing is at the slow corner with 5% OCV, 35 ps setup and
8 ps hold uncertainty, placement parasitics and ideal clocks, read by
``flow/mode_timing.tcl`` for each mode. The top is timed with the partition's
views written from a clock-tree database of the partition, so its figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - WNS (ps)
     - TNS (ps)
     - Into the register files (ps)
     - Out of the register files (ps)
     - Utilization
   * - partition, func
     - +1.8
     - 0
     - +331.2
     - +870.9
     - 53.6%
   * - partition, mbist
     - +1.8
     - 0
     - +644.3
     - +870.9
     - 53.6%
   * - top, func
     - +9.8
     - 0
     - +771.6
     - +870.5
     - 81.2% (partitions and macros included)
   * - top, mbist
     - +10.0
     - 0
     - +717.7
     - +870.5
     - 81.2%

The partition's worst paths start at bank 0's read data register and end at
the update register, the ack bitmap and the handle flags. About 450 ps of the
path is the SEC-DED syndrome and correction, followed by the open, cookie and
bitmap checks and the bitmap merge. Bank 1 has about 35 ps more slack, because
bank 0 shares its area with the lane, merge and BIST logic. The top's worst
paths run from the fold queues to the flush logic's epoch bits, and from the
retire queues into the fold queues.

Faults met on the way
---------------------

``create_generated_clock`` with the clock gate's own ``CLK`` pin as source
never returned in OpenSTA. The divided clock now takes the clock port as its
source with ``-edges {1 2 5}``.

The first partition views, written from the placed database, carried a
2.25 ns clock arc and gave the top ``u_tracker_sw/bist_mode ... -2306.5
(VIOLATED)``. The views are now written from a clock-tree database, and the
arc is 225 to 265 ps.

Case analysis in the flow constraints left ``scan_en`` (4,508 loads)
unbuffered. The flow constraints now hold no pin constant, so every test pin is
buffered and shift paths are repaired. The sign-off constraints keep the case
values of each mode.

The first top stitch gave chains of 529 flip-flops, because the top holds
5,924 of them. ``TOP_SCAN_CHAINS`` went from 12 to 16, and the longest top
chain is now 388.

Not yet done
------------

No clock tree at the top, no hold repair and no routing at this stage. The
fast corner enters with the clock tree. IR drop was not analysed.
