Event queue depth
=================

The event queue depth of each bank is the largest single term in the
partition's size. The specification plans 16 and allows 8 to 32. Each depth
was synthesized with ``scripts/queue_depth_cells.sh``, a generic Yosys mapping
onto the kit's LVT cells at the slow corner (flattened, ``abc -D 1176``, no
scan, no buffering for placement), so the counts are for comparison between
depths and not the flow's own figures.

.. list-table::
   :header-rows: 1

   * - ``EVENT_QUEUE_DEPTH``
     - Cells
     - Flip-flops
   * - 8
     - 17,167
     - 3,559
   * - 16
     - 23,349
     - 4,505
   * - 24
     - 28,860
     - 5,449
   * - 32
     - 36,258
     - 6,395

Each step of 8 entries adds about 5,600 cells and 945 flip-flops (two banks,
60-bit entries with three write ports). The estimate of the requirements is
about 24,000 cells per partition, and a depth of 16 comes nearest, so the
depth stays at 16. The 4,505 flip-flops fit 12 scan chains of at most 376.

The run was made on the RTL with handle flags (commit ``9e59845``).
