Memory BIST and scan map
========================

This page is generated from the RTL and ``act_pkg`` by ``python3 scripts/bist_map.py --partition build/tracker/place/act_tracker.odb``, so it is not edited by hand.

Every register file sits behind a collar and is tested by the March C- controller of its own
level. A partition's controller tests its four macros and the top's controller the two target
count macros. The BIST index is the macro's bit in ``BIST_FAIL``, and the done bit is the
controller's bit in ``BIST_DONE`` (Pambiche-ACT interface, AXI4-Lite registers).

.. list-table::
   :header-rows: 1

   * - Macro instance
     - Level
     - Controller
     - BIST index
     - Done bit
   * - ``u_tracker_se/u_bank0_state/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_se/u_mbist``
     - 0
     - 0
   * - ``u_tracker_se/u_bank0_acks/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_se/u_mbist``
     - 1
     - 0
   * - ``u_tracker_se/u_bank1_state/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_se/u_mbist``
     - 2
     - 0
   * - ``u_tracker_se/u_bank1_acks/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_se/u_mbist``
     - 3
     - 0
   * - ``u_tracker_ne/u_bank0_state/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_ne/u_mbist``
     - 4
     - 1
   * - ``u_tracker_ne/u_bank0_acks/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_ne/u_mbist``
     - 5
     - 1
   * - ``u_tracker_ne/u_bank1_state/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_ne/u_mbist``
     - 6
     - 1
   * - ``u_tracker_ne/u_bank1_acks/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_ne/u_mbist``
     - 7
     - 1
   * - ``u_tracker_sw/u_bank0_state/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_sw/u_mbist``
     - 8
     - 2
   * - ``u_tracker_sw/u_bank0_acks/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_sw/u_mbist``
     - 9
     - 2
   * - ``u_tracker_sw/u_bank1_state/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_sw/u_mbist``
     - 10
     - 2
   * - ``u_tracker_sw/u_bank1_acks/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_sw/u_mbist``
     - 11
     - 2
   * - ``u_tracker_nw/u_bank0_state/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_nw/u_mbist``
     - 12
     - 3
   * - ``u_tracker_nw/u_bank0_acks/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_nw/u_mbist``
     - 13
     - 3
   * - ``u_tracker_nw/u_bank1_state/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_nw/u_mbist``
     - 14
     - 3
   * - ``u_tracker_nw/u_bank1_acks/u_sram/u_macro``
     - ``act_tracker``
     - ``u_tracker_nw/u_mbist``
     - 15
     - 3
   * - ``u_target_lo/u_sram/u_macro``
     - ``act_top``
     - ``u_mbist``
     - 16
     - 4
   * - ``u_target_hi/u_sram/u_macro``
     - ``act_top``
     - ``u_mbist``
     - 17
     - 4

Scan chains
-----------

Chains stay inside one level. Each partition's chains reach the top's scan ports through the
partition instance, in the order of its own ``scan_in`` bits, and the top's own chains take
the last ports.

.. list-table::
   :header-rows: 1

   * - Owner
     - Top scan bits
     - Chains
     - Flip-flops
     - Longest chain
   * - ``u_tracker_se``
     - 0 to 11
     - 12
     - 4,508
     - 376
   * - ``u_tracker_ne``
     - 12 to 23
     - 12
     - 4,508
     - 376
   * - ``u_tracker_sw``
     - 24 to 35
     - 12
     - 4,508
     - 376
   * - ``u_tracker_nw``
     - 36 to 47
     - 12
     - 4,508
     - 376
   * - ``act_top``
     - 48 to 63
     - 16
     - not traced
     - not traced

Flip-flop counts are traced from the scan ports through the stitched chains of ``build/tracker/place/act_tracker.odb``.
A partition's figures hold for each of its copies.
