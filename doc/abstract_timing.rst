Partition views against flat timing
===================================

The top's boundary paths are timed in every mode at SS and FF twice: once
with the partition's Liberty views in place of the four partitions, and once
with both levels' netlists and parasitics linked into one (Pambiche-ACT
integration notes, Hand-off). The table below was written by ``make
abstract-timing`` (``scripts/abstract_timing.py``) from the final databases of
partition run 9 and top run 9, whose netlists equal those of release 1.0, and
is copied here unchanged. Slack is in ps, and the worst pin of each group is
taken on each side, so the two sides of a row need not be one path. The hold
rows into ``u_tracker_sw`` at FF (lanes and credits) are the miss that
``signoff/pending`` lists.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Pins
     - Check
     - Abstract (ps)
     - Flat (ps)
     - Flat less abstract (ps)
     - Worst flat path
   * - func
     - SS
     - in bist
     - setup
     - 472.1
     - 692.4
     - +220.3
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_se/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in bist
     - hold
     - 208.4
     - 202.7
     - -5.7
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in control
     - setup
     - 586.3
     - 574.6
     - -11.7
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - func
     - SS
     - in control
     - hold
     - 163.1
     - 155.5
     - -7.7
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - func
     - SS
     - in credits
     - setup
     - 820.5
     - 812.5
     - -8.0
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - SS
     - in credits
     - hold
     - 86.3
     - 48.8
     - -37.5
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - SS
     - in lanes
     - setup
     - 689.6
     - 683.2
     - -6.4
     - ``u_ingress/lane_tx_data[21]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[21]$_DFF_P_/D``
   * - func
     - SS
     - in lanes
     - hold
     - 61.0
     - 20.3
     - -40.7
     - ``u_ingress/lane_tx_data[56]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[56]$_DFF_P_/D``
   * - func
     - SS
     - in scan
     - setup
     - 288.0
     - 230.9
     - -57.1
     - ``scan_in[33]`` to ``u_tracker_sw/u_bank0/acks_read[35]$_DFF_P_/SI``
   * - func
     - SS
     - in scan
     - hold
     - 60.8
     - 54.6
     - -6.2
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - func
     - SS
     - out bist
     - setup
     - 657.1
     - 629.5
     - -27.5
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - func
     - SS
     - out bist
     - hold
     - 118.5
     - 126.1
     - +7.6
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - func
     - SS
     - out credits
     - setup
     - 558.0
     - 533.4
     - -24.6
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - func
     - SS
     - out credits
     - hold
     - 182.2
     - 189.1
     - +6.9
     - ``u_tracker_se/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[1]$_SDFF_PN0_/D``
   * - func
     - SS
     - out retire
     - setup
     - 536.1
     - 509.9
     - -26.2
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[68]$_DFFE_PP_/D``
   * - func
     - SS
     - out retire
     - hold
     - 70.9
     - 77.6
     - +6.7
     - ``u_tracker_se/ret_data[25]$_DFF_P_/QN`` to ``u_retire/arrived_data[25]$_DFFE_PP_/D``
   * - func
     - SS
     - out scan
     - setup
     - 27.9
     - 32.9
     - +5.0
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - func
     - SS
     - out scan
     - hold
     - 236.5
     - 216.4
     - -20.1
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - func
     - SS
     - out status
     - setup
     - 432.5
     - 404.3
     - -28.2
     - ``u_tracker_sw/ecc_uncorr[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[14]$_SDFF_PN0_/D``
   * - func
     - SS
     - out status
     - hold
     - 145.8
     - 151.5
     - +5.7
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - setup
     - 762.1
     - 862.8
     - +100.8
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_se/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - hold
     - 106.8
     - 106.6
     - -0.2
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in control
     - setup
     - 805.0
     - 797.9
     - -7.1
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - func
     - FF
     - in control
     - hold
     - 78.0
     - 76.3
     - -1.7
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - func
     - FF
     - in credits
     - setup
     - 978.2
     - 975.5
     - -2.7
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - FF
     - in credits
     - hold
     - 19.9
     - -1.5
     - -21.3
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - FF
     - in lanes
     - setup
     - 886.3
     - 877.5
     - -8.8
     - ``u_ingress/lane_rx_data[31]$_DFFE_PP_/QN`` to ``u_tracker_nw/rx_data[31]$_DFF_P_/D``
   * - func
     - FF
     - in lanes
     - hold
     - 7.6
     - -14.8
     - -22.4
     - ``u_ingress/lane_tx_valid[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/tx_valid$_SDFF_PN0_/D``
   * - func
     - FF
     - in scan
     - setup
     - 417.9
     - 364.6
     - -53.3
     - ``scan_in[28]`` to ``u_tracker_sw/u_bank1/u_queue/entries[347]$_DFFE_PP_/SI``
   * - func
     - FF
     - in scan
     - hold
     - 26.0
     - 27.8
     - +1.8
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - func
     - FF
     - out bist
     - setup
     - 857.4
     - 842.8
     - -14.6
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - func
     - FF
     - out bist
     - hold
     - 57.2
     - 62.9
     - +5.8
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - func
     - FF
     - out credits
     - setup
     - 798.6
     - 784.7
     - -14.0
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - func
     - FF
     - out credits
     - hold
     - 95.0
     - 99.5
     - +4.4
     - ``u_tracker_se/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[1]$_SDFF_PN0_/D``
   * - func
     - FF
     - out retire
     - setup
     - 799.5
     - 784.5
     - -15.0
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[68]$_DFFE_PP_/D``
   * - func
     - FF
     - out retire
     - hold
     - 30.1
     - 34.2
     - +4.1
     - ``u_tracker_se/ret_data[25]$_DFF_P_/QN`` to ``u_retire/arrived_data[25]$_DFFE_PP_/D``
   * - func
     - FF
     - out scan
     - setup
     - 215.1
     - 222.8
     - +7.8
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - func
     - FF
     - out scan
     - hold
     - 136.2
     - 120.2
     - -16.0
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - func
     - FF
     - out status
     - setup
     - 730.3
     - 715.4
     - -14.9
     - ``u_tracker_sw/ecc_uncorr[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[14]$_SDFF_PN0_/D``
   * - func
     - FF
     - out status
     - hold
     - 71.0
     - 74.7
     - +3.7
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - shift
     - SS
     - in bist
     - setup
     - 8854.3
     - 8810.9
     - -43.3
     - ``bist_mode`` to ``u_tracker_se/u_bank1_acks.u_sram/u_macro/wdata_in[0]``
   * - shift
     - SS
     - in bist
     - hold
     - 169.8
     - 159.9
     - -10.0
     - ``bist_mode`` to ``u_tracker_ne/u_bank1_state.u_sram/u_macro/wen_in``
   * - shift
     - SS
     - in control
     - setup
     - 9410.3
     - 9398.6
     - -11.7
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - shift
     - SS
     - in control
     - hold
     - 163.1
     - 155.5
     - -7.7
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - shift
     - SS
     - in credits
     - setup
     - 9644.5
     - 9636.5
     - -8.0
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in credits
     - hold
     - 86.3
     - 48.8
     - -37.5
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in lanes
     - setup
     - 9513.6
     - 9507.2
     - -6.4
     - ``u_ingress/lane_tx_data[21]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[21]$_DFF_P_/D``
   * - shift
     - SS
     - in lanes
     - hold
     - 61.0
     - 20.3
     - -40.7
     - ``u_ingress/lane_tx_data[56]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[56]$_DFF_P_/D``
   * - shift
     - SS
     - in scan
     - setup
     - 5642.0
     - 5584.9
     - -57.1
     - ``scan_in[33]`` to ``u_tracker_sw/u_bank0/acks_read[35]$_DFF_P_/SI``
   * - shift
     - SS
     - in scan
     - hold
     - 60.8
     - 54.6
     - -6.2
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - shift
     - SS
     - out bist
     - setup
     - 9481.1
     - 9453.5
     - -27.5
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out bist
     - hold
     - 118.5
     - 126.1
     - +7.6
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out credits
     - setup
     - 9382.0
     - 9357.4
     - -24.6
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - shift
     - SS
     - out credits
     - hold
     - 182.2
     - 189.1
     - +6.9
     - ``u_tracker_se/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[1]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out retire
     - setup
     - 9360.1
     - 9333.9
     - -26.2
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[68]$_DFFE_PP_/D``
   * - shift
     - SS
     - out retire
     - hold
     - 70.9
     - 77.6
     - +6.7
     - ``u_tracker_se/ret_data[25]$_DFF_P_/QN`` to ``u_retire/arrived_data[25]$_DFFE_PP_/D``
   * - shift
     - SS
     - out scan
     - setup
     - 5441.9
     - 5446.9
     - +5.0
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - shift
     - SS
     - out scan
     - hold
     - 236.5
     - 216.4
     - -20.1
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - shift
     - SS
     - out status
     - setup
     - 9256.5
     - 9228.3
     - -28.2
     - ``u_tracker_sw/ecc_uncorr[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[14]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out status
     - hold
     - 145.8
     - 151.5
     - +5.7
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - shift
     - FF
     - in bist
     - setup
     - 9010.0
     - 8977.6
     - -32.4
     - ``bist_mode`` to ``u_tracker_se/u_bank1_acks.u_sram/u_macro/wdata_in[0]``
   * - shift
     - FF
     - in bist
     - hold
     - 71.7
     - 70.4
     - -1.3
     - ``bist_mode`` to ``u_tracker_ne/u_bank1_state.u_sram/u_macro/wen_in``
   * - shift
     - FF
     - in control
     - setup
     - 9629.0
     - 9621.9
     - -7.1
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - shift
     - FF
     - in control
     - hold
     - 78.0
     - 76.3
     - -1.7
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - shift
     - FF
     - in credits
     - setup
     - 9802.2
     - 9799.5
     - -2.7
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in credits
     - hold
     - 19.9
     - -1.5
     - -21.3
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in lanes
     - setup
     - 9710.3
     - 9701.5
     - -8.8
     - ``u_ingress/lane_rx_data[31]$_DFFE_PP_/QN`` to ``u_tracker_nw/rx_data[31]$_DFF_P_/D``
   * - shift
     - FF
     - in lanes
     - hold
     - 7.6
     - -14.8
     - -22.4
     - ``u_ingress/lane_tx_valid[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/tx_valid$_SDFF_PN0_/D``
   * - shift
     - FF
     - in scan
     - setup
     - 5771.9
     - 5718.6
     - -53.3
     - ``scan_in[28]`` to ``u_tracker_sw/u_bank1/u_queue/entries[347]$_DFFE_PP_/SI``
   * - shift
     - FF
     - in scan
     - hold
     - 26.0
     - 27.8
     - +1.8
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - shift
     - FF
     - out bist
     - setup
     - 9681.4
     - 9666.8
     - -14.6
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out bist
     - hold
     - 57.2
     - 62.9
     - +5.8
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out credits
     - setup
     - 9622.6
     - 9608.7
     - -14.0
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - shift
     - FF
     - out credits
     - hold
     - 95.0
     - 99.5
     - +4.4
     - ``u_tracker_se/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[1]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out retire
     - setup
     - 9623.5
     - 9608.5
     - -15.0
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[68]$_DFFE_PP_/D``
   * - shift
     - FF
     - out retire
     - hold
     - 30.1
     - 34.2
     - +4.1
     - ``u_tracker_se/ret_data[25]$_DFF_P_/QN`` to ``u_retire/arrived_data[25]$_DFFE_PP_/D``
   * - shift
     - FF
     - out scan
     - setup
     - 5629.1
     - 5636.9
     - +7.8
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - shift
     - FF
     - out scan
     - hold
     - 136.2
     - 120.2
     - -16.0
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - shift
     - FF
     - out status
     - setup
     - 9554.3
     - 9539.4
     - -14.9
     - ``u_tracker_sw/ecc_uncorr[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[14]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out status
     - hold
     - 71.0
     - 74.7
     - +3.7
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in bist
     - setup
     - 472.1
     - 433.6
     - -38.6
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_se/u_mbist.element[0]$_SDFFE_PP0P_/D``
   * - mbist
     - SS
     - in bist
     - hold
     - 208.4
     - 202.7
     - -5.7
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in control
     - setup
     - 586.3
     - 574.6
     - -11.7
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - mbist
     - SS
     - in control
     - hold
     - 163.1
     - 155.5
     - -7.7
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - mbist
     - SS
     - in credits
     - setup
     - 820.5
     - 812.5
     - -8.0
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in credits
     - hold
     - 86.3
     - 48.8
     - -37.5
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in lanes
     - setup
     - 689.6
     - 683.2
     - -6.4
     - ``u_ingress/lane_tx_data[21]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[21]$_DFF_P_/D``
   * - mbist
     - SS
     - in lanes
     - hold
     - 61.0
     - 20.3
     - -40.7
     - ``u_ingress/lane_tx_data[56]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[56]$_DFF_P_/D``
   * - mbist
     - SS
     - in scan
     - setup
     - 288.0
     - 230.9
     - -57.1
     - ``scan_in[33]`` to ``u_tracker_sw/u_bank0/acks_read[35]$_DFF_P_/SI``
   * - mbist
     - SS
     - in scan
     - hold
     - 60.8
     - 54.6
     - -6.2
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - mbist
     - SS
     - out bist
     - setup
     - 657.1
     - 629.5
     - -27.5
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out bist
     - hold
     - 118.5
     - 126.1
     - +7.6
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out credits
     - setup
     - 558.0
     - 533.4
     - -24.6
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - mbist
     - SS
     - out credits
     - hold
     - 182.2
     - 189.1
     - +6.9
     - ``u_tracker_se/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[1]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out retire
     - setup
     - 536.1
     - 509.9
     - -26.2
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[68]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out retire
     - hold
     - 70.9
     - 77.6
     - +6.7
     - ``u_tracker_se/ret_data[25]$_DFF_P_/QN`` to ``u_retire/arrived_data[25]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out scan
     - setup
     - 27.9
     - 32.9
     - +5.0
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - mbist
     - SS
     - out scan
     - hold
     - 236.5
     - 216.4
     - -20.1
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - mbist
     - SS
     - out status
     - setup
     - 432.5
     - 404.3
     - -28.2
     - ``u_tracker_sw/ecc_uncorr[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[14]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out status
     - hold
     - 145.8
     - 151.5
     - +5.7
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in bist
     - setup
     - 762.1
     - 737.4
     - -24.7
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_se/u_mbist.fail[3]$_SDFFE_PP0P_/D``
   * - mbist
     - FF
     - in bist
     - hold
     - 106.8
     - 106.6
     - -0.2
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in control
     - setup
     - 805.0
     - 797.9
     - -7.1
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - mbist
     - FF
     - in control
     - hold
     - 78.0
     - 76.3
     - -1.7
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - mbist
     - FF
     - in credits
     - setup
     - 978.2
     - 975.5
     - -2.7
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in credits
     - hold
     - 19.9
     - -1.5
     - -21.3
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in lanes
     - setup
     - 886.3
     - 877.5
     - -8.8
     - ``u_ingress/lane_rx_data[31]$_DFFE_PP_/QN`` to ``u_tracker_nw/rx_data[31]$_DFF_P_/D``
   * - mbist
     - FF
     - in lanes
     - hold
     - 7.6
     - -14.8
     - -22.4
     - ``u_ingress/lane_tx_valid[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/tx_valid$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in scan
     - setup
     - 417.9
     - 364.6
     - -53.3
     - ``scan_in[28]`` to ``u_tracker_sw/u_bank1/u_queue/entries[347]$_DFFE_PP_/SI``
   * - mbist
     - FF
     - in scan
     - hold
     - 26.0
     - 27.8
     - +1.8
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - mbist
     - FF
     - out bist
     - setup
     - 857.4
     - 842.8
     - -14.6
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out bist
     - hold
     - 57.2
     - 62.9
     - +5.8
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out credits
     - setup
     - 798.6
     - 784.7
     - -14.0
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - mbist
     - FF
     - out credits
     - hold
     - 95.0
     - 99.5
     - +4.4
     - ``u_tracker_se/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[1]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out retire
     - setup
     - 799.5
     - 784.5
     - -15.0
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[68]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out retire
     - hold
     - 30.1
     - 34.2
     - +4.1
     - ``u_tracker_se/ret_data[25]$_DFF_P_/QN`` to ``u_retire/arrived_data[25]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out scan
     - setup
     - 215.1
     - 222.8
     - +7.8
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - mbist
     - FF
     - out scan
     - hold
     - 136.2
     - 120.2
     - -16.0
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - mbist
     - FF
     - out status
     - setup
     - 730.3
     - 715.4
     - -14.9
     - ``u_tracker_sw/ecc_uncorr[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[14]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out status
     - hold
     - 71.0
     - 74.7
     - +3.7
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
