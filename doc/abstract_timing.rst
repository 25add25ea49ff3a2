Partition views against flat timing
===================================

The top's boundary paths are timed in every mode at SS and FF twice: once
with the partition's Liberty views in place of the four partitions, and once
with both levels' netlists and parasitics linked into one (Pambiche-ACT
integration notes, Hand-off). The table below was written by
``scripts/abstract_timing.py`` (the command of ``make abstract-timing``) from
the final databases of the release 1.2 build, with the partition's views
written from the final partition database by ``flow/views.tcl``, and is copied
here unchanged. Slack is in ps, and the worst pin of each group is taken on
each side, so the two sides of a row need not be one path. A positive
difference means the views read the group worse than flat timing. The script
fails when any group reads better in the views.

The views give each input's margins over the transition at its pin, each
output a second clock-to-output arc from the earliest arrival for hold, and a
guard of 4 ps on every figure (Pambiche-ACT integration notes, Modes). Every
group reads 1.5 to 5.6 ps worse in the views than flat at SS and 2.3 to 5.1 ps
worse at FF. The BIST inputs in the functional mode read far worse in the
views, because flat timing follows ``bist_mode`` held at 0 into the partition
and the views cannot. The views of release 1.1 read hold from the outputs
12.3 to 14.3 ps better than flat at SS and 6.6 to 7.1 ps better at FF, and
setup into the inputs up to 19.9 ps better at SS.

The top's port budgets count from the mean clock arrival at the top's own
registers, since sign-off reads the partitions as blocks. Flat, the
partitions' 14,400 registers would join that mean and move it about 10 ps
later at SS and 5 ps later at FF, and every path from or to a top port with
it. Both sessions therefore hold the clock at the top's buffer before each
partition while the constraints are read, and restore it after. Without that,
the groups whose worst path starts or ends at a top port (``scan_in``,
``scan_out``, and ``bist_mode`` in the shift mode) read up to 9.7 ps better in
the views at SS and 3.0 ps better at FF on the same databases, and the script
fails on 14 of the 120 groups.

Pin by pin, one output reads better in the views than flat: setup from
``u_tracker_se``'s status outputs to the top's registers at FF, by up to
2.4 ps. The view's output transition over its lumped load is faster than the
routed edge that the first top cell sees (88.4 ps against 109.2 ps on
``ecc_corr[1]``, on the top's final database before its spare clock buffers),
and the 4 ps guard does not cover its effect on the cells
downstream. The group's worst pin lies in another partition, and reads 4.7 ps
worse in the views. The same script's lines for the worst setup and hold
optimism over all pins are its record of this.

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
     - 366.9
     - 612.9
     - +245.9
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_se/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in bist
     - hold
     - 270.6
     - 276.0
     - +5.4
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in control
     - setup
     - 494.9
     - 496.5
     - +1.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - func
     - SS
     - in control
     - hold
     - 173.1
     - 177.8
     - +4.7
     - ``u_axi_regs/inject_mask[1]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_mask[1]$_DFFE_PP_/D``
   * - func
     - SS
     - in credits
     - setup
     - 832.7
     - 834.5
     - +1.8
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - SS
     - in credits
     - hold
     - 59.2
     - 64.0
     - +4.8
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - SS
     - in lanes
     - setup
     - 686.9
     - 688.6
     - +1.7
     - ``u_ingress/lane_tx_data[20]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[20]$_DFF_P_/D``
   * - func
     - SS
     - in lanes
     - hold
     - 35.3
     - 40.8
     - +5.5
     - ``u_ingress/lane_rt_data[11]$_DFFE_PP_/QN`` to ``u_tracker_sw/rt_data[11]$_DFF_P_/D``
   * - func
     - SS
     - in scan
     - setup
     - 198.3
     - 200.4
     - +2.2
     - ``scan_in[29]`` to ``u_tracker_sw/u_bank1/u_queue/entries[343]$_DFFE_PP_/SI``
   * - func
     - SS
     - in scan
     - hold
     - 61.9
     - 67.0
     - +5.1
     - ``scan_in[16]`` to ``u_tracker_ne/u_bank1/u_queue/entries[288]$_DFFE_PP_/SI``
   * - func
     - SS
     - out bist
     - setup
     - 654.6
     - 660.1
     - +5.6
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - func
     - SS
     - out bist
     - hold
     - 81.0
     - 83.7
     - +2.7
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - func
     - SS
     - out credits
     - setup
     - 554.4
     - 559.6
     - +5.2
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - func
     - SS
     - out credits
     - hold
     - 163.2
     - 165.5
     - +2.3
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - func
     - SS
     - out retire
     - setup
     - 534.3
     - 539.4
     - +5.1
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[86]$_DFFE_PP_/D``
   * - func
     - SS
     - out retire
     - hold
     - 41.0
     - 42.5
     - +1.5
     - ``u_tracker_se/ret_data[26]$_DFF_P_/QN`` to ``u_retire/arrived_data[26]$_DFFE_PP_/D``
   * - func
     - SS
     - out scan
     - setup
     - 20.3
     - 25.4
     - +5.1
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[229]$_DFFE_PP_/QN`` to ``scan_out[33]``
   * - func
     - SS
     - out scan
     - hold
     - 240.3
     - 242.1
     - +1.7
     - ``u_tracker_ne/u_bank0/flag_window[36]$_SDFFE_PN0P_/QN`` to ``scan_out[13]``
   * - func
     - SS
     - out status
     - setup
     - 486.0
     - 489.6
     - +3.6
     - ``u_tracker_se/ecc_corr[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[9]$_SDFF_PN0_/D``
   * - func
     - SS
     - out status
     - hold
     - 134.9
     - 137.5
     - +2.6
     - ``u_tracker_ne/proto_err[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[3]$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - setup
     - 712.8
     - 844.9
     - +132.0
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_se/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - hold
     - 124.9
     - 129.6
     - +4.8
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in control
     - setup
     - 750.8
     - 753.4
     - +2.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - func
     - FF
     - in control
     - hold
     - 105.3
     - 109.6
     - +4.3
     - ``u_axi_regs/inject_handle[3]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[3]$_DFFE_PP_/D``
   * - func
     - FF
     - in credits
     - setup
     - 977.3
     - 980.1
     - +2.8
     - ``u_retire/ret_credit[0]$_SDFF_PN0_/QN`` to ``u_tracker_se/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - FF
     - in credits
     - hold
     - 15.8
     - 20.5
     - +4.7
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - FF
     - in lanes
     - setup
     - 874.7
     - 877.7
     - +3.0
     - ``u_ingress/lane_rx_data[15]$_DFFE_PP_/QN`` to ``u_tracker_ne/rx_data[15]$_DFF_P_/D``
   * - func
     - FF
     - in lanes
     - hold
     - 4.8
     - 9.7
     - +4.9
     - ``u_ingress/lane_tx_data[45]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[45]$_DFF_P_/D``
   * - func
     - FF
     - in scan
     - setup
     - 318.1
     - 321.0
     - +3.0
     - ``scan_in[25]`` to ``u_tracker_sw/u_bank0/u_queue/entries[393]$_DFFE_PP_/SI``
   * - func
     - FF
     - in scan
     - hold
     - 28.6
     - 33.5
     - +4.9
     - ``scan_in[12]`` to ``u_tracker_ne/tx_data[0]$_DFF_P_/SI``
   * - func
     - FF
     - out bist
     - setup
     - 863.5
     - 868.5
     - +5.1
     - ``u_tracker_sw/u_mbist.fail[1]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[9]$_SDFF_PN0_/D``
   * - func
     - FF
     - out bist
     - hold
     - 30.2
     - 33.9
     - +3.7
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - func
     - FF
     - out credits
     - setup
     - 808.8
     - 813.0
     - +4.2
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - func
     - FF
     - out credits
     - hold
     - 71.7
     - 74.9
     - +3.2
     - ``u_tracker_sw/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[20]$_SDFF_PN0_/D``
   * - func
     - FF
     - out retire
     - setup
     - 812.9
     - 817.4
     - +4.4
     - ``u_tracker_sw/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[170]$_DFFE_PP_/D``
   * - func
     - FF
     - out retire
     - hold
     - 5.6
     - 8.1
     - +2.5
     - ``u_tracker_se/ret_data[26]$_DFF_P_/QN`` to ``u_retire/arrived_data[26]$_DFFE_PP_/D``
   * - func
     - FF
     - out scan
     - setup
     - 221.1
     - 225.5
     - +4.4
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[229]$_DFFE_PP_/QN`` to ``scan_out[33]``
   * - func
     - FF
     - out scan
     - hold
     - 133.0
     - 135.7
     - +2.7
     - ``u_tracker_ne/u_bank0/flag_window[36]$_SDFFE_PN0P_/QN`` to ``scan_out[13]``
   * - func
     - FF
     - out status
     - setup
     - 759.9
     - 764.7
     - +4.7
     - ``u_tracker_sw/ecc_corr[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[9]$_SDFF_PN0_/D``
   * - func
     - FF
     - out status
     - hold
     - 58.2
     - 61.2
     - +3.1
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - shift
     - SS
     - in bist
     - setup
     - 8554.7
     - 8556.4
     - +1.6
     - ``bist_mode`` to ``u_tracker_sw/u_bank1_acks.u_sram/u_write_gate.u_icg/ENA``
   * - shift
     - SS
     - in bist
     - hold
     - 238.9
     - 244.1
     - +5.2
     - ``bist_mode`` to ``u_tracker_ne/u_mbist.phase[2]$_DFF_P_/D``
   * - shift
     - SS
     - in control
     - setup
     - 9318.9
     - 9320.5
     - +1.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - shift
     - SS
     - in control
     - hold
     - 173.1
     - 177.8
     - +4.7
     - ``u_axi_regs/inject_mask[1]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_mask[1]$_DFFE_PP_/D``
   * - shift
     - SS
     - in credits
     - setup
     - 9656.7
     - 9658.5
     - +1.8
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in credits
     - hold
     - 59.2
     - 64.0
     - +4.8
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in lanes
     - setup
     - 9510.9
     - 9512.6
     - +1.7
     - ``u_ingress/lane_tx_data[20]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[20]$_DFF_P_/D``
   * - shift
     - SS
     - in lanes
     - hold
     - 35.3
     - 40.8
     - +5.5
     - ``u_ingress/lane_rt_data[11]$_DFFE_PP_/QN`` to ``u_tracker_sw/rt_data[11]$_DFF_P_/D``
   * - shift
     - SS
     - in scan
     - setup
     - 5552.3
     - 5554.4
     - +2.2
     - ``scan_in[29]`` to ``u_tracker_sw/u_bank1/u_queue/entries[343]$_DFFE_PP_/SI``
   * - shift
     - SS
     - in scan
     - hold
     - 61.9
     - 67.0
     - +5.1
     - ``scan_in[16]`` to ``u_tracker_ne/u_bank1/u_queue/entries[288]$_DFFE_PP_/SI``
   * - shift
     - SS
     - out bist
     - setup
     - 9478.6
     - 9484.1
     - +5.6
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out bist
     - hold
     - 81.0
     - 83.7
     - +2.7
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out credits
     - setup
     - 9378.4
     - 9383.6
     - +5.2
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - shift
     - SS
     - out credits
     - hold
     - 163.2
     - 165.5
     - +2.3
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out retire
     - setup
     - 9358.3
     - 9363.4
     - +5.1
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[86]$_DFFE_PP_/D``
   * - shift
     - SS
     - out retire
     - hold
     - 41.0
     - 42.5
     - +1.5
     - ``u_tracker_se/ret_data[26]$_DFF_P_/QN`` to ``u_retire/arrived_data[26]$_DFFE_PP_/D``
   * - shift
     - SS
     - out scan
     - setup
     - 5434.3
     - 5439.4
     - +5.1
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[229]$_DFFE_PP_/QN`` to ``scan_out[33]``
   * - shift
     - SS
     - out scan
     - hold
     - 240.3
     - 242.1
     - +1.7
     - ``u_tracker_ne/u_bank0/flag_window[36]$_SDFFE_PN0P_/QN`` to ``scan_out[13]``
   * - shift
     - SS
     - out status
     - setup
     - 9310.0
     - 9313.6
     - +3.6
     - ``u_tracker_se/ecc_corr[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[9]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out status
     - hold
     - 134.9
     - 137.5
     - +2.6
     - ``u_tracker_ne/proto_err[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[3]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in bist
     - setup
     - 8915.3
     - 8918.1
     - +2.8
     - ``bist_mode`` to ``u_tracker_sw/u_bank1_acks.u_sram/u_read_gate.u_icg/ENA``
   * - shift
     - FF
     - in bist
     - hold
     - 124.9
     - 129.6
     - +4.8
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - shift
     - FF
     - in control
     - setup
     - 9574.8
     - 9577.4
     - +2.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - shift
     - FF
     - in control
     - hold
     - 105.3
     - 109.6
     - +4.3
     - ``u_axi_regs/inject_handle[3]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[3]$_DFFE_PP_/D``
   * - shift
     - FF
     - in credits
     - setup
     - 9801.3
     - 9804.1
     - +2.8
     - ``u_retire/ret_credit[0]$_SDFF_PN0_/QN`` to ``u_tracker_se/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in credits
     - hold
     - 15.8
     - 20.5
     - +4.7
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in lanes
     - setup
     - 9698.7
     - 9701.7
     - +3.0
     - ``u_ingress/lane_rx_data[15]$_DFFE_PP_/QN`` to ``u_tracker_ne/rx_data[15]$_DFF_P_/D``
   * - shift
     - FF
     - in lanes
     - hold
     - 4.8
     - 9.7
     - +4.9
     - ``u_ingress/lane_tx_data[45]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[45]$_DFF_P_/D``
   * - shift
     - FF
     - in scan
     - setup
     - 5672.1
     - 5675.0
     - +3.0
     - ``scan_in[25]`` to ``u_tracker_sw/u_bank0/u_queue/entries[393]$_DFFE_PP_/SI``
   * - shift
     - FF
     - in scan
     - hold
     - 28.6
     - 33.5
     - +4.9
     - ``scan_in[12]`` to ``u_tracker_ne/tx_data[0]$_DFF_P_/SI``
   * - shift
     - FF
     - out bist
     - setup
     - 9687.5
     - 9692.5
     - +5.1
     - ``u_tracker_sw/u_mbist.fail[1]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[9]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out bist
     - hold
     - 30.2
     - 33.9
     - +3.7
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out credits
     - setup
     - 9632.8
     - 9637.0
     - +4.2
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - shift
     - FF
     - out credits
     - hold
     - 71.7
     - 74.9
     - +3.2
     - ``u_tracker_sw/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[20]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out retire
     - setup
     - 9636.9
     - 9641.4
     - +4.4
     - ``u_tracker_sw/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[170]$_DFFE_PP_/D``
   * - shift
     - FF
     - out retire
     - hold
     - 5.6
     - 8.1
     - +2.5
     - ``u_tracker_se/ret_data[26]$_DFF_P_/QN`` to ``u_retire/arrived_data[26]$_DFFE_PP_/D``
   * - shift
     - FF
     - out scan
     - setup
     - 5635.1
     - 5639.5
     - +4.4
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[229]$_DFFE_PP_/QN`` to ``scan_out[33]``
   * - shift
     - FF
     - out scan
     - hold
     - 133.0
     - 135.7
     - +2.7
     - ``u_tracker_ne/u_bank0/flag_window[36]$_SDFFE_PN0P_/QN`` to ``scan_out[13]``
   * - shift
     - FF
     - out status
     - setup
     - 9583.9
     - 9588.7
     - +4.7
     - ``u_tracker_sw/ecc_corr[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[9]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out status
     - hold
     - 58.2
     - 61.2
     - +3.1
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in bist
     - setup
     - 366.9
     - 368.9
     - +2.0
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_se/u_mbist.fail[2]$_SDFFE_PP0P_/D``
   * - mbist
     - SS
     - in bist
     - hold
     - 270.6
     - 276.0
     - +5.4
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in control
     - setup
     - 494.9
     - 496.5
     - +1.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - mbist
     - SS
     - in control
     - hold
     - 173.1
     - 177.8
     - +4.7
     - ``u_axi_regs/inject_mask[1]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_mask[1]$_DFFE_PP_/D``
   * - mbist
     - SS
     - in credits
     - setup
     - 832.7
     - 834.5
     - +1.8
     - ``u_retire/ret_credit[1]$_SDFF_PN0_/QN`` to ``u_tracker_ne/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in credits
     - hold
     - 59.2
     - 64.0
     - +4.8
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in lanes
     - setup
     - 686.9
     - 688.6
     - +1.7
     - ``u_ingress/lane_tx_data[20]$_DFFE_PP_/QN`` to ``u_tracker_se/tx_data[20]$_DFF_P_/D``
   * - mbist
     - SS
     - in lanes
     - hold
     - 35.3
     - 40.8
     - +5.5
     - ``u_ingress/lane_rt_data[11]$_DFFE_PP_/QN`` to ``u_tracker_sw/rt_data[11]$_DFF_P_/D``
   * - mbist
     - SS
     - in scan
     - setup
     - 198.3
     - 200.4
     - +2.2
     - ``scan_in[29]`` to ``u_tracker_sw/u_bank1/u_queue/entries[343]$_DFFE_PP_/SI``
   * - mbist
     - SS
     - in scan
     - hold
     - 61.9
     - 67.0
     - +5.1
     - ``scan_in[16]`` to ``u_tracker_ne/u_bank1/u_queue/entries[288]$_DFFE_PP_/SI``
   * - mbist
     - SS
     - out bist
     - setup
     - 654.6
     - 660.1
     - +5.6
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out bist
     - hold
     - 81.0
     - 83.7
     - +2.7
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out credits
     - setup
     - 554.4
     - 559.6
     - +5.2
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - mbist
     - SS
     - out credits
     - hold
     - 163.2
     - 165.5
     - +2.3
     - ``u_tracker_sw/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[17]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out retire
     - setup
     - 534.3
     - 539.4
     - +5.1
     - ``u_tracker_ne/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[86]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out retire
     - hold
     - 41.0
     - 42.5
     - +1.5
     - ``u_tracker_se/ret_data[26]$_DFF_P_/QN`` to ``u_retire/arrived_data[26]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out scan
     - setup
     - 20.3
     - 25.4
     - +5.1
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[229]$_DFFE_PP_/QN`` to ``scan_out[33]``
   * - mbist
     - SS
     - out scan
     - hold
     - 240.3
     - 242.1
     - +1.7
     - ``u_tracker_ne/u_bank0/flag_window[36]$_SDFFE_PN0P_/QN`` to ``scan_out[13]``
   * - mbist
     - SS
     - out status
     - setup
     - 486.0
     - 489.6
     - +3.6
     - ``u_tracker_se/ecc_corr[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[9]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out status
     - hold
     - 134.9
     - 137.5
     - +2.6
     - ``u_tracker_ne/proto_err[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[3]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in bist
     - setup
     - 712.8
     - 715.2
     - +2.3
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_se/u_mbist.fail[1]$_SDFFE_PP0P_/D``
   * - mbist
     - FF
     - in bist
     - hold
     - 124.9
     - 129.6
     - +4.8
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in control
     - setup
     - 750.8
     - 753.4
     - +2.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_se/reset_n$_DFF_P_/D``
   * - mbist
     - FF
     - in control
     - hold
     - 105.3
     - 109.6
     - +4.3
     - ``u_axi_regs/inject_handle[3]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[3]$_DFFE_PP_/D``
   * - mbist
     - FF
     - in credits
     - setup
     - 977.3
     - 980.1
     - +2.8
     - ``u_retire/ret_credit[0]$_SDFF_PN0_/QN`` to ``u_tracker_se/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in credits
     - hold
     - 15.8
     - 20.5
     - +4.7
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in lanes
     - setup
     - 874.7
     - 877.7
     - +3.0
     - ``u_ingress/lane_rx_data[15]$_DFFE_PP_/QN`` to ``u_tracker_ne/rx_data[15]$_DFF_P_/D``
   * - mbist
     - FF
     - in lanes
     - hold
     - 4.8
     - 9.7
     - +4.9
     - ``u_ingress/lane_tx_data[45]$_DFFE_PP_/QN`` to ``u_tracker_sw/tx_data[45]$_DFF_P_/D``
   * - mbist
     - FF
     - in scan
     - setup
     - 318.1
     - 321.0
     - +3.0
     - ``scan_in[25]`` to ``u_tracker_sw/u_bank0/u_queue/entries[393]$_DFFE_PP_/SI``
   * - mbist
     - FF
     - in scan
     - hold
     - 28.6
     - 33.5
     - +4.9
     - ``scan_in[12]`` to ``u_tracker_ne/tx_data[0]$_DFF_P_/SI``
   * - mbist
     - FF
     - out bist
     - setup
     - 863.5
     - 868.5
     - +5.1
     - ``u_tracker_sw/u_mbist.fail[1]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[9]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out bist
     - hold
     - 30.2
     - 33.9
     - +3.7
     - ``u_tracker_se/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[0]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out credits
     - setup
     - 808.8
     - 813.0
     - +4.2
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - mbist
     - FF
     - out credits
     - hold
     - 71.7
     - 74.9
     - +3.2
     - ``u_tracker_sw/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[20]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out retire
     - setup
     - 812.9
     - 817.4
     - +4.4
     - ``u_tracker_sw/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[170]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out retire
     - hold
     - 5.6
     - 8.1
     - +2.5
     - ``u_tracker_se/ret_data[26]$_DFF_P_/QN`` to ``u_retire/arrived_data[26]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out scan
     - setup
     - 221.1
     - 225.5
     - +4.4
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[229]$_DFFE_PP_/QN`` to ``scan_out[33]``
   * - mbist
     - FF
     - out scan
     - hold
     - 133.0
     - 135.7
     - +2.7
     - ``u_tracker_ne/u_bank0/flag_window[36]$_SDFFE_PN0P_/QN`` to ``scan_out[13]``
   * - mbist
     - FF
     - out status
     - setup
     - 759.9
     - 764.7
     - +4.7
     - ``u_tracker_sw/ecc_corr[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[9]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out status
     - hold
     - 58.2
     - 61.2
     - +3.1
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
