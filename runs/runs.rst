Runs
====

One row for each run that decided something. Slack is at the slow corner
with 5% OCV and the locked uncertainty; hold is at the same corner until the
clock tree brings in the fast one. Placed figures use placement parasitics and
ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Commit
     - Record
   * - queue depth trial
     - partition
     - synthesis (generic mapping)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,167 to 36,258 cells
     - ``9e59845``
     - Event queue depth
   * - place-tracker
     - partition
     - placement
     - +1.8
     - 0
     - +10.8
     - not routed
     - not run
     - 114.048 x 95.040 um, 53.6%
     - ``5d87067``
     - Placement of both levels
   * - place-top
     - top
     - placement
     - +9.8
     - 0
     - +23.8
     - not routed
     - not run
     - 254.016 x 244.350 um
     - ``5d87067``
     - Placement of both levels
   * - route-tracker, run 1
     - partition
     - global route (detailed route stopped, DRT-0255)
     - +0.3 (global route, slow and fast)
     - 0
     - +20 (margin)
     - 0
     - not run
     - 6,289 um2, 59%
     - ``714911c`` with the columns at 51.192 and 105.256 um
     - Partition from placement to GDS
   * - route-tracker, run 2
     - partition
     - global route (detailed route stopped, DRT-0206)
     - 0.0 (global route, slow and fast)
     - 0
     - +10 (margin)
     - 0
     - not run
     - 5,986 um2, 56%
     - ``714911c`` with the columns at 51.192 and 105.192 um
     - Partition from placement to GDS
   * - route-tracker, run 3
     - partition
     - global route (detailed route stopped, DRT-0255)
     - +1.9 (global route, slow and fast)
     - 0
     - +10 (margin)
     - 0
     - not run
     - 5,995 um2, 56%
     - ``714911c`` with the columns at 51.408 and 104.976 um
     - Partition from placement to GDS
   * - signoff act_tracker
     - partition
     - placement (no final database)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 35,728 synthesized cells
     - ``714911c``
     - Partition from placement to GDS
   * - route-tracker, run 4 (trial, pins 0.1 um long)
     - partition
     - detailed route, second pass done (still running)
     - +2.3 (global route, slow and fast)
     - 0
     - +10 (margin)
     - 0
     - 3,566 router markers after the second pass
     - 5,984 um2, 56%
     - ``30bf6c9`` with a run-time LEF on make's command line
     - Partition from placement to GDS
