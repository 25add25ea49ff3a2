Partition views against flat timing
===================================

The top's boundary paths are timed in every mode at SS and FF twice: once
with the partition's Liberty views in place of the four partitions, and once
with both levels' netlists and parasitics linked into one (Pambiche-ACT
integration notes, Hand-off). The table below was written by
``scripts/abstract_timing.py`` (the command of ``make abstract-timing``) from
the final databases of partition run 9 and top run 10, whose netlists equal
those of release 1.1, and is copied here unchanged. Slack is in ps, and the
worst pin of each group is taken on each side, so the two sides of a row
need not be one path. A positive difference means the views read the group
worse than flat timing. Since top run 10 the views carry the derates in their
input margins and the clock edge that the top delivers, and the inputs read
1.4 to 33.6 ps worse in the views than flat. The outputs read better in the
views, 6.6 to 7.1 ps of hold at FF and 12.3 to 14.3 ps at SS (more on
``scan_out``), because each output's clock-to-output table holds the latest
arrival only; flat timing passes those paths.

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
     - 459.4
     - 682.8
     - +223.4
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in bist
     - hold
     - 181.8
     - 215.4
     - +33.6
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in control
     - setup
     - 530.2
     - 510.3
     - -19.9
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - func
     - SS
     - in control
     - hold
     - 143.7
     - 174.5
     - +30.8
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - func
     - SS
     - in credits
     - setup
     - 800.5
     - 784.6
     - -15.9
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - SS
     - in credits
     - hold
     - 63.3
     - 66.0
     - +2.7
     - ``u_retire/ret_credit[0]$_SDFF_PN0_/QN`` to ``u_tracker_se/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - SS
     - in lanes
     - setup
     - 674.3
     - 658.9
     - -15.4
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - func
     - SS
     - in lanes
     - hold
     - 53.1
     - 54.6
     - +1.5
     - ``u_ingress/lane_tx_data[56]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[56]$_DFF_P_/D``
   * - func
     - SS
     - in scan
     - setup
     - 242.2
     - 173.9
     - -68.2
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - func
     - SS
     - in scan
     - hold
     - 40.3
     - 60.5
     - +20.3
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - func
     - SS
     - out bist
     - setup
     - 651.0
     - 652.8
     - +1.8
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - func
     - SS
     - out bist
     - hold
     - 130.9
     - 118.6
     - -12.3
     - ``u_tracker_se/u_mbist.fail[0]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[0]$_SDFF_PN0_/D``
   * - func
     - SS
     - out credits
     - setup
     - 548.3
     - 549.0
     - +0.8
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - func
     - SS
     - out credits
     - hold
     - 186.2
     - 172.4
     - -13.8
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - func
     - SS
     - out retire
     - setup
     - 621.2
     - 620.8
     - -0.5
     - ``u_tracker_sw/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[169]$_DFFE_PP_/D``
   * - func
     - SS
     - out retire
     - hold
     - 83.4
     - 69.1
     - -14.3
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - func
     - SS
     - out scan
     - setup
     - 41.9
     - 64.0
     - +22.1
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - func
     - SS
     - out scan
     - hold
     - 256.9
     - 225.6
     - -31.2
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - func
     - SS
     - out status
     - setup
     - 444.4
     - 445.6
     - +1.2
     - ``u_tracker_se/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - func
     - SS
     - out status
     - hold
     - 161.2
     - 147.5
     - -13.7
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - setup
     - 750.4
     - 852.8
     - +102.3
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - hold
     - 97.3
     - 118.7
     - +21.3
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in control
     - setup
     - 769.3
     - 753.7
     - -15.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - func
     - FF
     - in control
     - hold
     - 72.6
     - 92.4
     - +19.8
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - func
     - FF
     - in credits
     - setup
     - 961.4
     - 955.3
     - -6.0
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - FF
     - in credits
     - hold
     - 20.4
     - 21.8
     - +1.4
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - FF
     - in lanes
     - setup
     - 872.5
     - 863.8
     - -8.7
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - func
     - FF
     - in lanes
     - hold
     - 11.1
     - 12.6
     - +1.5
     - ``u_ingress/lane_rx_data[1]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[1]$_DFF_P_/D``
   * - func
     - FF
     - in scan
     - setup
     - 355.5
     - 292.3
     - -63.2
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - func
     - FF
     - in scan
     - hold
     - 18.4
     - 31.3
     - +12.9
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - func
     - FF
     - out bist
     - setup
     - 865.8
     - 866.6
     - +0.9
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - func
     - FF
     - out bist
     - hold
     - 59.7
     - 52.6
     - -7.1
     - ``u_tracker_se/u_mbist.fail[3]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[3]$_SDFF_PN0_/D``
   * - func
     - FF
     - out credits
     - setup
     - 802.0
     - 802.5
     - +0.5
     - ``u_tracker_ne/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[11]$_SDFF_PN1_/D``
   * - func
     - FF
     - out credits
     - hold
     - 92.5
     - 85.8
     - -6.7
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - func
     - FF
     - out retire
     - setup
     - 852.4
     - 850.4
     - -2.1
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[65]$_DFFE_PP_/D``
   * - func
     - FF
     - out retire
     - hold
     - 32.4
     - 25.5
     - -6.9
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - func
     - FF
     - out scan
     - setup
     - 235.2
     - 247.9
     - +12.7
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - func
     - FF
     - out scan
     - hold
     - 145.4
     - 127.3
     - -18.1
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - func
     - FF
     - out status
     - setup
     - 758.9
     - 759.8
     - +0.9
     - ``u_tracker_sw/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - func
     - FF
     - out status
     - hold
     - 77.8
     - 71.2
     - -6.6
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - shift
     - SS
     - in bist
     - setup
     - 8877.6
     - 8847.7
     - -29.9
     - ``bist_mode`` to ``u_tracker_se/u_bank1_acks.u_sram/u_macro/wdata_in[0]``
   * - shift
     - SS
     - in bist
     - hold
     - 131.4
     - 151.9
     - +20.5
     - ``bist_mode`` to ``u_tracker_ne/u_bank1_state.u_sram/u_macro/wen_in``
   * - shift
     - SS
     - in control
     - setup
     - 9354.2
     - 9334.3
     - -19.9
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - shift
     - SS
     - in control
     - hold
     - 143.7
     - 174.5
     - +30.8
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - shift
     - SS
     - in credits
     - setup
     - 9624.5
     - 9608.6
     - -15.9
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in credits
     - hold
     - 63.3
     - 66.0
     - +2.7
     - ``u_retire/ret_credit[0]$_SDFF_PN0_/QN`` to ``u_tracker_se/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in lanes
     - setup
     - 9498.3
     - 9482.9
     - -15.4
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - shift
     - SS
     - in lanes
     - hold
     - 53.1
     - 54.6
     - +1.5
     - ``u_ingress/lane_tx_data[56]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[56]$_DFF_P_/D``
   * - shift
     - SS
     - in scan
     - setup
     - 5596.2
     - 5527.9
     - -68.2
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - shift
     - SS
     - in scan
     - hold
     - 40.3
     - 60.5
     - +20.3
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - shift
     - SS
     - out bist
     - setup
     - 9475.0
     - 9476.8
     - +1.8
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out bist
     - hold
     - 130.9
     - 118.6
     - -12.3
     - ``u_tracker_se/u_mbist.fail[0]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[0]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out credits
     - setup
     - 9372.3
     - 9373.0
     - +0.8
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - shift
     - SS
     - out credits
     - hold
     - 186.2
     - 172.4
     - -13.8
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out retire
     - setup
     - 9445.2
     - 9444.8
     - -0.5
     - ``u_tracker_sw/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[169]$_DFFE_PP_/D``
   * - shift
     - SS
     - out retire
     - hold
     - 83.4
     - 69.1
     - -14.3
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - shift
     - SS
     - out scan
     - setup
     - 5455.9
     - 5478.0
     - +22.1
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - shift
     - SS
     - out scan
     - hold
     - 256.9
     - 225.6
     - -31.2
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - shift
     - SS
     - out status
     - setup
     - 9268.4
     - 9269.6
     - +1.2
     - ``u_tracker_se/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out status
     - hold
     - 161.2
     - 147.5
     - -13.7
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - shift
     - FF
     - in bist
     - setup
     - 9023.5
     - 9001.4
     - -22.2
     - ``bist_mode`` to ``u_tracker_se/u_bank1_acks.u_sram/u_macro/wdata_in[0]``
   * - shift
     - FF
     - in bist
     - hold
     - 53.1
     - 65.5
     - +12.4
     - ``bist_mode`` to ``u_tracker_ne/u_bank1_state.u_sram/u_macro/wen_in``
   * - shift
     - FF
     - in control
     - setup
     - 9593.3
     - 9577.7
     - -15.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - shift
     - FF
     - in control
     - hold
     - 72.6
     - 92.4
     - +19.8
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - shift
     - FF
     - in credits
     - setup
     - 9785.4
     - 9779.3
     - -6.0
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in credits
     - hold
     - 20.4
     - 21.8
     - +1.4
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in lanes
     - setup
     - 9696.5
     - 9687.8
     - -8.7
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - shift
     - FF
     - in lanes
     - hold
     - 11.1
     - 12.6
     - +1.5
     - ``u_ingress/lane_rx_data[1]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[1]$_DFF_P_/D``
   * - shift
     - FF
     - in scan
     - setup
     - 5709.5
     - 5646.3
     - -63.2
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - shift
     - FF
     - in scan
     - hold
     - 18.4
     - 31.3
     - +12.9
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - shift
     - FF
     - out bist
     - setup
     - 9689.8
     - 9690.6
     - +0.9
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out bist
     - hold
     - 59.7
     - 52.6
     - -7.1
     - ``u_tracker_se/u_mbist.fail[3]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[3]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out credits
     - setup
     - 9626.0
     - 9626.5
     - +0.5
     - ``u_tracker_ne/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[11]$_SDFF_PN1_/D``
   * - shift
     - FF
     - out credits
     - hold
     - 92.5
     - 85.8
     - -6.7
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out retire
     - setup
     - 9676.4
     - 9674.4
     - -2.1
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[65]$_DFFE_PP_/D``
   * - shift
     - FF
     - out retire
     - hold
     - 32.4
     - 25.5
     - -6.9
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - shift
     - FF
     - out scan
     - setup
     - 5649.2
     - 5661.9
     - +12.7
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - shift
     - FF
     - out scan
     - hold
     - 145.4
     - 127.3
     - -18.1
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - shift
     - FF
     - out status
     - setup
     - 9582.9
     - 9583.8
     - +0.9
     - ``u_tracker_sw/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out status
     - hold
     - 77.8
     - 71.2
     - -6.6
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in bist
     - setup
     - 459.4
     - 423.4
     - -36.0
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.element[0]$_SDFFE_PP0P_/D``
   * - mbist
     - SS
     - in bist
     - hold
     - 181.8
     - 215.4
     - +33.6
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in control
     - setup
     - 530.2
     - 510.3
     - -19.9
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - mbist
     - SS
     - in control
     - hold
     - 143.7
     - 174.5
     - +30.8
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - mbist
     - SS
     - in credits
     - setup
     - 800.5
     - 784.6
     - -15.9
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in credits
     - hold
     - 63.3
     - 66.0
     - +2.7
     - ``u_retire/ret_credit[0]$_SDFF_PN0_/QN`` to ``u_tracker_se/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in lanes
     - setup
     - 674.3
     - 658.9
     - -15.4
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - mbist
     - SS
     - in lanes
     - hold
     - 53.1
     - 54.6
     - +1.5
     - ``u_ingress/lane_tx_data[56]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[56]$_DFF_P_/D``
   * - mbist
     - SS
     - in scan
     - setup
     - 242.2
     - 173.9
     - -68.2
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - mbist
     - SS
     - in scan
     - hold
     - 40.3
     - 60.5
     - +20.3
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - mbist
     - SS
     - out bist
     - setup
     - 651.0
     - 652.8
     - +1.8
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out bist
     - hold
     - 130.9
     - 118.6
     - -12.3
     - ``u_tracker_se/u_mbist.fail[0]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[0]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out credits
     - setup
     - 548.3
     - 549.0
     - +0.8
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - mbist
     - SS
     - out credits
     - hold
     - 186.2
     - 172.4
     - -13.8
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out retire
     - setup
     - 621.2
     - 620.8
     - -0.5
     - ``u_tracker_sw/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[169]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out retire
     - hold
     - 83.4
     - 69.1
     - -14.3
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out scan
     - setup
     - 41.9
     - 64.0
     - +22.1
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - mbist
     - SS
     - out scan
     - hold
     - 256.9
     - 225.6
     - -31.2
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - mbist
     - SS
     - out status
     - setup
     - 444.4
     - 445.6
     - +1.2
     - ``u_tracker_se/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out status
     - hold
     - 161.2
     - 147.5
     - -13.7
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in bist
     - setup
     - 750.4
     - 727.4
     - -23.1
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.fail[3]$_SDFFE_PP0P_/D``
   * - mbist
     - FF
     - in bist
     - hold
     - 97.3
     - 118.7
     - +21.3
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in control
     - setup
     - 769.3
     - 753.7
     - -15.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - mbist
     - FF
     - in control
     - hold
     - 72.6
     - 92.4
     - +19.8
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - mbist
     - FF
     - in credits
     - setup
     - 961.4
     - 955.3
     - -6.0
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in credits
     - hold
     - 20.4
     - 21.8
     - +1.4
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in lanes
     - setup
     - 872.5
     - 863.8
     - -8.7
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - mbist
     - FF
     - in lanes
     - hold
     - 11.1
     - 12.6
     - +1.5
     - ``u_ingress/lane_rx_data[1]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[1]$_DFF_P_/D``
   * - mbist
     - FF
     - in scan
     - setup
     - 355.5
     - 292.3
     - -63.2
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - mbist
     - FF
     - in scan
     - hold
     - 18.4
     - 31.3
     - +12.9
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - mbist
     - FF
     - out bist
     - setup
     - 865.8
     - 866.6
     - +0.9
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out bist
     - hold
     - 59.7
     - 52.6
     - -7.1
     - ``u_tracker_se/u_mbist.fail[3]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[3]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out credits
     - setup
     - 802.0
     - 802.5
     - +0.5
     - ``u_tracker_ne/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[11]$_SDFF_PN1_/D``
   * - mbist
     - FF
     - out credits
     - hold
     - 92.5
     - 85.8
     - -6.7
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out retire
     - setup
     - 852.4
     - 850.4
     - -2.1
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[65]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out retire
     - hold
     - 32.4
     - 25.5
     - -6.9
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out scan
     - setup
     - 235.2
     - 247.9
     - +12.7
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - mbist
     - FF
     - out scan
     - hold
     - 145.4
     - 127.3
     - -18.1
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - mbist
     - FF
     - out status
     - setup
     - 758.9
     - 759.8
     - +0.9
     - ``u_tracker_sw/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out status
     - hold
     - 77.8
     - 71.2
     - -6.6
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
