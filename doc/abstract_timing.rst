Partition views against flat timing
===================================

The top's boundary paths are timed in every mode at SS and FF twice: once
with the partition's Liberty views in place of the four partitions, and once
with both levels' netlists and parasitics linked into one (Pambiche-ACT
integration notes, Hand-off). The table below was written by
``scripts/abstract_timing.py`` (the command of ``make abstract-timing``) from
the final databases of the release 1.1 rebuild, with the partition's views
written from the final partition database by ``flow/views.tcl`` as it stands
for release 1.2, and is copied here unchanged. Slack is in ps, and the worst
pin of each group is taken on each side, so the two sides of a row need not be
one path. A positive difference means the views read the group worse than
flat timing.

The views give each input's margins over the transition at its pin, each
output a second clock-to-output arc from the earliest arrival for hold, and a
guard of 4 ps on every figure (Pambiche-ACT integration notes, Modes). Every
group whose worst paths run from register to register reads 1.4 to 6.3 ps
worse in the views than flat at SS and 2.3 to 5.3 ps worse at FF. The BIST
inputs in the functional mode read far worse in the views, because flat timing
follows ``bist_mode`` held at 0 into the partition and the views cannot. On the
same databases the views of release 1.1 read hold from the outputs 12.3 to
14.3 ps better than flat at SS and 6.6 to 7.1 ps better at FF, and setup into
the inputs up to 19.9 ps better at SS.

The groups whose worst path starts or ends at a top port (``scan_in``,
``scan_out``, and ``bist_mode`` in the shift mode) read up to 19.6 ps better
in the views at SS and 10.3 ps better at FF. Their budgets count from the mean
clock arrival at the top's registers, which in flat timing takes in the
partitions' registers and with the views does not (399.2 ps flat and 380.0 ps
with the views in the functional mode at SS), so these rows set two different
budgets against each other, and flat timing is the reference for them.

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
     - 421.4
     - 682.8
     - +261.4
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in bist
     - hold
     - 210.5
     - 215.4
     - +4.9
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in control
     - setup
     - 508.4
     - 510.3
     - +1.9
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - func
     - SS
     - in control
     - hold
     - 169.1
     - 174.5
     - +5.4
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - func
     - SS
     - in credits
     - setup
     - 782.6
     - 784.6
     - +2.1
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - SS
     - in credits
     - hold
     - 60.8
     - 66.0
     - +5.2
     - ``u_retire/ret_credit[0]$_SDFF_PN0_/QN`` to ``u_tracker_se/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - SS
     - in lanes
     - setup
     - 657.4
     - 658.9
     - +1.5
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - func
     - SS
     - in lanes
     - hold
     - 49.1
     - 54.6
     - +5.5
     - ``u_ingress/lane_tx_data[56]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[56]$_DFF_P_/D``
   * - func
     - SS
     - in scan
     - setup
     - 193.0
     - 173.9
     - -19.1
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - func
     - SS
     - in scan
     - hold
     - 37.9
     - 60.5
     - +22.6
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - func
     - SS
     - out bist
     - setup
     - 646.5
     - 652.8
     - +6.3
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - func
     - SS
     - out bist
     - hold
     - 114.1
     - 118.6
     - +4.5
     - ``u_tracker_se/u_mbist.fail[0]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[0]$_SDFF_PN0_/D``
   * - func
     - SS
     - out credits
     - setup
     - 543.7
     - 549.0
     - +5.3
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - func
     - SS
     - out credits
     - hold
     - 170.3
     - 172.4
     - +2.0
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - func
     - SS
     - out retire
     - setup
     - 616.7
     - 620.8
     - +4.0
     - ``u_tracker_sw/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[169]$_DFFE_PP_/D``
   * - func
     - SS
     - out retire
     - hold
     - 67.3
     - 69.1
     - +1.8
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - func
     - SS
     - out scan
     - setup
     - 37.4
     - 64.0
     - +26.6
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - func
     - SS
     - out scan
     - hold
     - 240.9
     - 225.6
     - -15.3
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - func
     - SS
     - out status
     - setup
     - 439.8
     - 445.6
     - +5.7
     - ``u_tracker_se/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - func
     - SS
     - out status
     - hold
     - 144.8
     - 147.5
     - +2.6
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - setup
     - 724.5
     - 852.8
     - +128.3
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - hold
     - 113.8
     - 118.7
     - +4.9
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in control
     - setup
     - 751.1
     - 753.7
     - +2.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - func
     - FF
     - in control
     - hold
     - 87.4
     - 92.4
     - +5.0
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - func
     - FF
     - in credits
     - setup
     - 952.5
     - 955.3
     - +2.9
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - FF
     - in credits
     - hold
     - 16.9
     - 21.8
     - +4.9
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - FF
     - in lanes
     - setup
     - 861.2
     - 863.8
     - +2.6
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - func
     - FF
     - in lanes
     - hold
     - 7.6
     - 12.6
     - +5.0
     - ``u_ingress/lane_rx_data[1]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[1]$_DFF_P_/D``
   * - func
     - FF
     - in scan
     - setup
     - 302.2
     - 292.3
     - -9.9
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - func
     - FF
     - in scan
     - hold
     - 15.4
     - 31.3
     - +16.0
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - func
     - FF
     - out bist
     - setup
     - 861.4
     - 866.6
     - +5.3
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - func
     - FF
     - out bist
     - hold
     - 49.7
     - 52.6
     - +2.9
     - ``u_tracker_se/u_mbist.fail[3]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[3]$_SDFF_PN0_/D``
   * - func
     - FF
     - out credits
     - setup
     - 797.6
     - 802.5
     - +4.9
     - ``u_tracker_ne/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[11]$_SDFF_PN1_/D``
   * - func
     - FF
     - out credits
     - hold
     - 82.9
     - 85.8
     - +2.9
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - func
     - FF
     - out retire
     - setup
     - 848.0
     - 850.4
     - +2.3
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[65]$_DFFE_PP_/D``
   * - func
     - FF
     - out retire
     - hold
     - 22.8
     - 25.5
     - +2.7
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - func
     - FF
     - out scan
     - setup
     - 230.8
     - 247.9
     - +17.1
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - func
     - FF
     - out scan
     - hold
     - 135.5
     - 127.3
     - -8.2
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - func
     - FF
     - out status
     - setup
     - 754.5
     - 759.8
     - +5.2
     - ``u_tracker_sw/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - func
     - FF
     - out status
     - hold
     - 67.9
     - 71.2
     - +3.3
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - shift
     - SS
     - in bist
     - setup
     - 8867.3
     - 8847.7
     - -19.6
     - ``bist_mode`` to ``u_tracker_se/u_bank1_acks.u_sram/u_macro/wdata_in[0]``
   * - shift
     - SS
     - in bist
     - hold
     - 128.8
     - 151.9
     - +23.0
     - ``bist_mode`` to ``u_tracker_ne/u_bank1_state.u_sram/u_macro/wen_in``
   * - shift
     - SS
     - in control
     - setup
     - 9332.4
     - 9334.3
     - +1.9
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - shift
     - SS
     - in control
     - hold
     - 169.1
     - 174.5
     - +5.4
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - shift
     - SS
     - in credits
     - setup
     - 9606.6
     - 9608.6
     - +2.1
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in credits
     - hold
     - 60.8
     - 66.0
     - +5.2
     - ``u_retire/ret_credit[0]$_SDFF_PN0_/QN`` to ``u_tracker_se/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in lanes
     - setup
     - 9481.4
     - 9482.9
     - +1.4
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - shift
     - SS
     - in lanes
     - hold
     - 49.1
     - 54.6
     - +5.5
     - ``u_ingress/lane_tx_data[56]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[56]$_DFF_P_/D``
   * - shift
     - SS
     - in scan
     - setup
     - 5547.0
     - 5527.9
     - -19.1
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - shift
     - SS
     - in scan
     - hold
     - 37.9
     - 60.5
     - +22.6
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - shift
     - SS
     - out bist
     - setup
     - 9470.5
     - 9476.8
     - +6.3
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out bist
     - hold
     - 114.1
     - 118.6
     - +4.5
     - ``u_tracker_se/u_mbist.fail[0]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[0]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out credits
     - setup
     - 9367.7
     - 9373.0
     - +5.3
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - shift
     - SS
     - out credits
     - hold
     - 170.3
     - 172.4
     - +2.0
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out retire
     - setup
     - 9440.7
     - 9444.8
     - +4.0
     - ``u_tracker_sw/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[169]$_DFFE_PP_/D``
   * - shift
     - SS
     - out retire
     - hold
     - 67.3
     - 69.1
     - +1.8
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - shift
     - SS
     - out scan
     - setup
     - 5451.4
     - 5478.0
     - +26.6
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - shift
     - SS
     - out scan
     - hold
     - 240.9
     - 225.6
     - -15.3
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - shift
     - SS
     - out status
     - setup
     - 9263.8
     - 9269.6
     - +5.7
     - ``u_tracker_se/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out status
     - hold
     - 144.8
     - 147.5
     - +2.6
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - shift
     - FF
     - in bist
     - setup
     - 9011.7
     - 9001.4
     - -10.3
     - ``bist_mode`` to ``u_tracker_se/u_bank1_acks.u_sram/u_macro/wdata_in[0]``
   * - shift
     - FF
     - in bist
     - hold
     - 49.5
     - 65.5
     - +16.0
     - ``bist_mode`` to ``u_tracker_ne/u_bank1_state.u_sram/u_macro/wen_in``
   * - shift
     - FF
     - in control
     - setup
     - 9575.1
     - 9577.7
     - +2.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - shift
     - FF
     - in control
     - hold
     - 87.4
     - 92.4
     - +5.0
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - shift
     - FF
     - in credits
     - setup
     - 9776.5
     - 9779.3
     - +2.9
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in credits
     - hold
     - 16.9
     - 21.8
     - +4.9
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in lanes
     - setup
     - 9685.2
     - 9687.8
     - +2.6
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - shift
     - FF
     - in lanes
     - hold
     - 7.6
     - 12.6
     - +5.0
     - ``u_ingress/lane_rx_data[1]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[1]$_DFF_P_/D``
   * - shift
     - FF
     - in scan
     - setup
     - 5656.2
     - 5646.3
     - -9.9
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - shift
     - FF
     - in scan
     - hold
     - 15.4
     - 31.3
     - +16.0
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - shift
     - FF
     - out bist
     - setup
     - 9685.4
     - 9690.6
     - +5.3
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out bist
     - hold
     - 49.7
     - 52.6
     - +2.9
     - ``u_tracker_se/u_mbist.fail[3]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[3]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out credits
     - setup
     - 9621.6
     - 9626.5
     - +4.9
     - ``u_tracker_ne/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[11]$_SDFF_PN1_/D``
   * - shift
     - FF
     - out credits
     - hold
     - 82.9
     - 85.8
     - +2.9
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out retire
     - setup
     - 9672.0
     - 9674.4
     - +2.3
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[65]$_DFFE_PP_/D``
   * - shift
     - FF
     - out retire
     - hold
     - 22.8
     - 25.5
     - +2.7
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - shift
     - FF
     - out scan
     - setup
     - 5644.8
     - 5661.9
     - +17.1
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - shift
     - FF
     - out scan
     - hold
     - 135.5
     - 127.3
     - -8.2
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - shift
     - FF
     - out status
     - setup
     - 9578.5
     - 9583.8
     - +5.2
     - ``u_tracker_sw/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out status
     - hold
     - 67.9
     - 71.2
     - +3.3
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in bist
     - setup
     - 421.4
     - 423.4
     - +2.0
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.element[0]$_SDFFE_PP0P_/D``
   * - mbist
     - SS
     - in bist
     - hold
     - 210.5
     - 215.4
     - +4.9
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in control
     - setup
     - 508.4
     - 510.3
     - +1.9
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - mbist
     - SS
     - in control
     - hold
     - 169.1
     - 174.5
     - +5.4
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - mbist
     - SS
     - in credits
     - setup
     - 782.6
     - 784.6
     - +2.1
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in credits
     - hold
     - 60.8
     - 66.0
     - +5.2
     - ``u_retire/ret_credit[0]$_SDFF_PN0_/QN`` to ``u_tracker_se/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in lanes
     - setup
     - 657.4
     - 658.9
     - +1.5
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - mbist
     - SS
     - in lanes
     - hold
     - 49.1
     - 54.6
     - +5.5
     - ``u_ingress/lane_tx_data[56]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[56]$_DFF_P_/D``
   * - mbist
     - SS
     - in scan
     - setup
     - 193.0
     - 173.9
     - -19.1
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - mbist
     - SS
     - in scan
     - hold
     - 37.9
     - 60.5
     - +22.6
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - mbist
     - SS
     - out bist
     - setup
     - 646.5
     - 652.8
     - +6.3
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out bist
     - hold
     - 114.1
     - 118.6
     - +4.5
     - ``u_tracker_se/u_mbist.fail[0]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[0]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out credits
     - setup
     - 543.7
     - 549.0
     - +5.3
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - mbist
     - SS
     - out credits
     - hold
     - 170.3
     - 172.4
     - +2.0
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out retire
     - setup
     - 616.7
     - 620.8
     - +4.0
     - ``u_tracker_sw/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[169]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out retire
     - hold
     - 67.3
     - 69.1
     - +1.8
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out scan
     - setup
     - 37.4
     - 64.0
     - +26.6
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - mbist
     - SS
     - out scan
     - hold
     - 240.9
     - 225.6
     - -15.3
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - mbist
     - SS
     - out status
     - setup
     - 439.8
     - 445.6
     - +5.7
     - ``u_tracker_se/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out status
     - hold
     - 144.8
     - 147.5
     - +2.6
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in bist
     - setup
     - 724.5
     - 727.4
     - +2.9
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.fail[3]$_SDFFE_PP0P_/D``
   * - mbist
     - FF
     - in bist
     - hold
     - 113.8
     - 118.7
     - +4.9
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in control
     - setup
     - 751.1
     - 753.7
     - +2.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - mbist
     - FF
     - in control
     - hold
     - 87.4
     - 92.4
     - +5.0
     - ``u_axi_regs/inject_handle[6]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[6]$_DFFE_PP_/D``
   * - mbist
     - FF
     - in credits
     - setup
     - 952.5
     - 955.3
     - +2.9
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in credits
     - hold
     - 16.9
     - 21.8
     - +4.9
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in lanes
     - setup
     - 861.2
     - 863.8
     - +2.6
     - ``u_ingress/lane_tx_data[57]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[57]$_DFF_P_/D``
   * - mbist
     - FF
     - in lanes
     - hold
     - 7.6
     - 12.6
     - +5.0
     - ``u_ingress/lane_rx_data[1]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[1]$_DFF_P_/D``
   * - mbist
     - FF
     - in scan
     - setup
     - 302.2
     - 292.3
     - -9.9
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[2]$_DFF_P_/SI``
   * - mbist
     - FF
     - in scan
     - hold
     - 15.4
     - 31.3
     - +16.0
     - ``scan_in[20]`` to ``u_tracker_ne/u_bank0/acks_read[8]$_DFF_P_/SI``
   * - mbist
     - FF
     - out bist
     - setup
     - 861.4
     - 866.6
     - +5.3
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out bist
     - hold
     - 49.7
     - 52.6
     - +2.9
     - ``u_tracker_se/u_mbist.fail[3]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[3]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out credits
     - setup
     - 797.6
     - 802.5
     - +4.9
     - ``u_tracker_ne/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[11]$_SDFF_PN1_/D``
   * - mbist
     - FF
     - out credits
     - hold
     - 82.9
     - 85.8
     - +2.9
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out retire
     - setup
     - 848.0
     - 850.4
     - +2.3
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[65]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out retire
     - hold
     - 22.8
     - 25.5
     - +2.7
     - ``u_tracker_se/ret_data[19]$_DFF_P_/QN`` to ``u_retire/arrived_data[19]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out scan
     - setup
     - 230.8
     - 247.9
     - +17.1
     - ``u_tracker_sw/u_bank1/update_state[31]$_SDFF_PP0_/QN`` to ``scan_out[35]``
   * - mbist
     - FF
     - out scan
     - hold
     - 135.5
     - 127.3
     - -8.2
     - ``u_tracker_ne/u_bank0/flag_target[107]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - mbist
     - FF
     - out status
     - setup
     - 754.5
     - 759.8
     - +5.2
     - ``u_tracker_sw/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out status
     - hold
     - 67.9
     - 71.2
     - +3.3
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
