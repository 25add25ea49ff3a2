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
