Partition views against flat timing
===================================

The top's boundary paths are timed in every mode at SS and FF twice: once
with the partition's Liberty views in place of the four partitions, and once
with both levels' netlists and parasitics linked into one (Pambiche-ACT
integration notes, Hand-off). The table below was written by
``scripts/abstract_timing.py`` (the command of ``make abstract-timing``) from
the final databases of the seventeen-chain layout of the flush count change
(top at ``a2d57d9``, partition of the release 1.2 build from an empty
folder), with the partition's views
written from the final partition database by ``flow/views.tcl``, and is copied
here unchanged. Slack is in ps, and the worst pin of each group is taken on
each side, so the two sides of a row need not be one path. A positive
difference means the views read the group worse than flat timing. The script
fails when any group reads better in the views.

The views give each input's margins over the transition at its pin, each
output a second clock-to-output arc from the earliest arrival for hold, and a
guard of 4 ps on every figure (Pambiche-ACT integration notes, Modes). Every
group reads 1.1 to 5.9 ps worse in the views than flat at SS and 2.4 to 5.2 ps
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
the views at SS and 3.0 ps better at FF on the databases of the release 1.2
build, and the script failed on 14 of the 120 groups.

Pin by pin, no pin reads better in the views than flat on these databases
(the script's lines "views never optimistic in setup" and "in hold"). On the
databases of the release 1.2 build one output read better: setup from
``u_tracker_se``'s status outputs to the top's registers at FF, by up to
2.4 ps. The view's output transition over its lumped load is faster than the
routed edge that the first top cell sees (88.4 ps against 109.2 ps on
``ecc_corr[1]``, on the top's final database before its spare clock buffers),
and the 4 ps guard does not cover its effect on the cells
downstream. The group's worst pin lies in another partition, and reads 4.7 ps
worse in the views.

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
     - 363.9
     - 609.9
     - +246.1
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in bist
     - hold
     - 250.4
     - 255.0
     - +4.6
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - SS
     - in control
     - setup
     - 456.0
     - 457.7
     - +1.7
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - func
     - SS
     - in control
     - hold
     - 136.6
     - 141.9
     - +5.3
     - ``u_axi_regs/inject_handle[9]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[9]$_DFFE_PP_/D``
   * - func
     - SS
     - in credits
     - setup
     - 738.8
     - 739.9
     - +1.1
     - ``u_retire/ret_credit[3]$_SDFF_PN0_/QN`` to ``u_tracker_nw/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - SS
     - in credits
     - hold
     - 52.3
     - 56.9
     - +4.7
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - SS
     - in lanes
     - setup
     - 725.5
     - 727.1
     - +1.7
     - ``u_ingress/lane_rt_data[29]$_DFFE_PP_/QN`` to ``u_tracker_nw/rt_data[29]$_DFF_P_/D``
   * - func
     - SS
     - in lanes
     - hold
     - 36.1
     - 41.5
     - +5.4
     - ``u_ingress/lane_rx_data[35]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[35]$_DFF_P_/D``
   * - func
     - SS
     - in scan
     - setup
     - 184.4
     - 186.5
     - +2.1
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[8]$_DFF_P_/SI``
   * - func
     - SS
     - in scan
     - hold
     - 38.1
     - 43.2
     - +5.2
     - ``scan_in[18]`` to ``u_tracker_ne/u_bank1/u_queue/entries[342]$_DFFE_PP_/SI``
   * - func
     - SS
     - out bist
     - setup
     - 675.0
     - 680.9
     - +5.9
     - ``u_tracker_sw/u_mbist.fail[0]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[8]$_SDFF_PN0_/D``
   * - func
     - SS
     - out bist
     - hold
     - 105.0
     - 107.8
     - +2.8
     - ``u_tracker_sw/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[2]$_SDFF_PN0_/D``
   * - func
     - SS
     - out credits
     - setup
     - 587.6
     - 592.8
     - +5.2
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - func
     - SS
     - out credits
     - hold
     - 150.8
     - 152.8
     - +2.0
     - ``u_tracker_se/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[3]$_SDFF_PN1_/D``
   * - func
     - SS
     - out retire
     - setup
     - 530.6
     - 536.3
     - +5.7
     - ``u_tracker_se/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[27]$_DFFE_PP_/D``
   * - func
     - SS
     - out retire
     - hold
     - 52.0
     - 53.9
     - +1.8
     - ``u_tracker_se/ret_data[18]$_DFF_P_/QN`` to ``u_retire/arrived_data[18]$_DFFE_PP_/D``
   * - func
     - SS
     - out scan
     - setup
     - 33.4
     - 39.1
     - +5.8
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[171]$_DFFE_PP_/QN`` to ``scan_out[32]``
   * - func
     - SS
     - out scan
     - hold
     - 240.1
     - 242.0
     - +1.9
     - ``u_tracker_ne/u_bank0/flag_target[104]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - func
     - SS
     - out status
     - setup
     - 450.3
     - 456.2
     - +5.9
     - ``u_tracker_sw/ecc_uncorr[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[14]$_SDFF_PN0_/D``
   * - func
     - SS
     - out status
     - hold
     - 114.4
     - 116.7
     - +2.3
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - setup
     - 694.6
     - 826.9
     - +132.3
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in bist
     - hold
     - 124.7
     - 129.4
     - +4.7
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - func
     - FF
     - in control
     - setup
     - 752.1
     - 754.7
     - +2.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - func
     - FF
     - in control
     - hold
     - 65.7
     - 70.4
     - +4.8
     - ``u_axi_regs/inject_handle[9]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[9]$_DFFE_PP_/D``
   * - func
     - FF
     - in credits
     - setup
     - 931.6
     - 934.0
     - +2.4
     - ``u_retire/ret_credit[3]$_SDFF_PN0_/QN`` to ``u_tracker_nw/retire_credits[2]$_SDFF_PN0_/D``
   * - func
     - FF
     - in credits
     - hold
     - 8.2
     - 12.9
     - +4.7
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - func
     - FF
     - in lanes
     - setup
     - 874.2
     - 877.0
     - +2.9
     - ``u_ingress/lane_rx_data[3]$_DFFE_PP_/QN`` to ``u_tracker_nw/rx_data[3]$_DFF_P_/D``
   * - func
     - FF
     - in lanes
     - hold
     - 5.6
     - 10.6
     - +5.0
     - ``u_ingress/lane_rx_data[4]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[4]$_DFF_P_/D``
   * - func
     - FF
     - in scan
     - setup
     - 301.4
     - 304.3
     - +2.9
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[8]$_DFF_P_/SI``
   * - func
     - FF
     - in scan
     - hold
     - 13.2
     - 17.8
     - +4.6
     - ``scan_in[13]`` to ``u_tracker_ne/u_bank0/u_queue/entries[393]$_DFFE_PP_/SI``
   * - func
     - FF
     - out bist
     - setup
     - 875.1
     - 880.1
     - +5.0
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - func
     - FF
     - out bist
     - hold
     - 47.3
     - 51.0
     - +3.7
     - ``u_tracker_sw/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[2]$_SDFF_PN0_/D``
   * - func
     - FF
     - out credits
     - setup
     - 820.7
     - 825.3
     - +4.6
     - ``u_tracker_ne/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[11]$_SDFF_PN1_/D``
   * - func
     - FF
     - out credits
     - hold
     - 66.1
     - 69.3
     - +3.2
     - ``u_tracker_sw/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[20]$_SDFF_PN0_/D``
   * - func
     - FF
     - out retire
     - setup
     - 811.6
     - 816.4
     - +4.9
     - ``u_tracker_se/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[27]$_DFFE_PP_/D``
   * - func
     - FF
     - out retire
     - hold
     - 15.5
     - 18.1
     - +2.6
     - ``u_tracker_se/ret_data[18]$_DFF_P_/QN`` to ``u_retire/arrived_data[18]$_DFFE_PP_/D``
   * - func
     - FF
     - out scan
     - setup
     - 220.4
     - 225.3
     - +5.0
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[171]$_DFFE_PP_/QN`` to ``scan_out[32]``
   * - func
     - FF
     - out scan
     - hold
     - 137.6
     - 140.4
     - +2.8
     - ``u_tracker_ne/u_bank0/flag_target[104]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - func
     - FF
     - out status
     - setup
     - 750.5
     - 755.7
     - +5.2
     - ``u_tracker_sw/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - func
     - FF
     - out status
     - hold
     - 49.9
     - 53.0
     - +3.0
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - shift
     - SS
     - in bist
     - setup
     - 8582.0
     - 8584.0
     - +2.0
     - ``bist_mode`` to ``u_tracker_sw/u_bank1_acks.u_sram/u_write_gate.u_icg/ENA``
   * - shift
     - SS
     - in bist
     - hold
     - 152.9
     - 158.7
     - +5.8
     - ``bist_mode`` to ``u_tracker_ne/u_mbist.phase[2]$_DFF_P_/D``
   * - shift
     - SS
     - in control
     - setup
     - 9280.0
     - 9281.7
     - +1.7
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - shift
     - SS
     - in control
     - hold
     - 136.6
     - 141.9
     - +5.3
     - ``u_axi_regs/inject_handle[9]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[9]$_DFFE_PP_/D``
   * - shift
     - SS
     - in credits
     - setup
     - 9562.8
     - 9563.9
     - +1.1
     - ``u_retire/ret_credit[3]$_SDFF_PN0_/QN`` to ``u_tracker_nw/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in credits
     - hold
     - 52.3
     - 56.9
     - +4.7
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - SS
     - in lanes
     - setup
     - 9549.5
     - 9551.1
     - +1.7
     - ``u_ingress/lane_rt_data[29]$_DFFE_PP_/QN`` to ``u_tracker_nw/rt_data[29]$_DFF_P_/D``
   * - shift
     - SS
     - in lanes
     - hold
     - 36.1
     - 41.5
     - +5.4
     - ``u_ingress/lane_rx_data[35]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[35]$_DFF_P_/D``
   * - shift
     - SS
     - in scan
     - setup
     - 5538.5
     - 5540.5
     - +2.1
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[8]$_DFF_P_/SI``
   * - shift
     - SS
     - in scan
     - hold
     - 38.1
     - 43.2
     - +5.2
     - ``scan_in[18]`` to ``u_tracker_ne/u_bank1/u_queue/entries[342]$_DFFE_PP_/SI``
   * - shift
     - SS
     - out bist
     - setup
     - 9499.0
     - 9504.9
     - +5.9
     - ``u_tracker_sw/u_mbist.fail[0]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[8]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out bist
     - hold
     - 105.0
     - 107.8
     - +2.8
     - ``u_tracker_sw/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[2]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out credits
     - setup
     - 9411.6
     - 9416.8
     - +5.2
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - shift
     - SS
     - out credits
     - hold
     - 150.8
     - 152.8
     - +2.0
     - ``u_tracker_se/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[3]$_SDFF_PN1_/D``
   * - shift
     - SS
     - out retire
     - setup
     - 9354.6
     - 9360.3
     - +5.7
     - ``u_tracker_se/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[27]$_DFFE_PP_/D``
   * - shift
     - SS
     - out retire
     - hold
     - 52.0
     - 53.9
     - +1.8
     - ``u_tracker_se/ret_data[18]$_DFF_P_/QN`` to ``u_retire/arrived_data[18]$_DFFE_PP_/D``
   * - shift
     - SS
     - out scan
     - setup
     - 5447.3
     - 5453.1
     - +5.8
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[171]$_DFFE_PP_/QN`` to ``scan_out[32]``
   * - shift
     - SS
     - out scan
     - hold
     - 240.1
     - 242.0
     - +1.9
     - ``u_tracker_ne/u_bank0/flag_target[104]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - shift
     - SS
     - out status
     - setup
     - 9274.3
     - 9280.2
     - +5.9
     - ``u_tracker_sw/ecc_uncorr[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[14]$_SDFF_PN0_/D``
   * - shift
     - SS
     - out status
     - hold
     - 114.4
     - 116.7
     - +2.3
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - shift
     - FF
     - in bist
     - setup
     - 8925.6
     - 8928.4
     - +2.8
     - ``bist_mode`` to ``u_tracker_sw/u_bank1_acks.u_sram/u_read_gate.u_icg/ENA``
   * - shift
     - FF
     - in bist
     - hold
     - 86.2
     - 91.1
     - +5.0
     - ``bist_mode`` to ``u_tracker_ne/u_mbist.phase[2]$_DFF_P_/D``
   * - shift
     - FF
     - in control
     - setup
     - 9576.1
     - 9578.7
     - +2.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - shift
     - FF
     - in control
     - hold
     - 65.7
     - 70.4
     - +4.8
     - ``u_axi_regs/inject_handle[9]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[9]$_DFFE_PP_/D``
   * - shift
     - FF
     - in credits
     - setup
     - 9755.6
     - 9758.0
     - +2.4
     - ``u_retire/ret_credit[3]$_SDFF_PN0_/QN`` to ``u_tracker_nw/retire_credits[2]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in credits
     - hold
     - 8.2
     - 12.9
     - +4.7
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - shift
     - FF
     - in lanes
     - setup
     - 9698.2
     - 9701.0
     - +2.9
     - ``u_ingress/lane_rx_data[3]$_DFFE_PP_/QN`` to ``u_tracker_nw/rx_data[3]$_DFF_P_/D``
   * - shift
     - FF
     - in lanes
     - hold
     - 5.6
     - 10.6
     - +5.0
     - ``u_ingress/lane_rx_data[4]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[4]$_DFF_P_/D``
   * - shift
     - FF
     - in scan
     - setup
     - 5655.4
     - 5658.3
     - +2.9
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[8]$_DFF_P_/SI``
   * - shift
     - FF
     - in scan
     - hold
     - 13.2
     - 17.8
     - +4.6
     - ``scan_in[13]`` to ``u_tracker_ne/u_bank0/u_queue/entries[393]$_DFFE_PP_/SI``
   * - shift
     - FF
     - out bist
     - setup
     - 9699.1
     - 9704.1
     - +5.1
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out bist
     - hold
     - 47.3
     - 51.0
     - +3.7
     - ``u_tracker_sw/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[2]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out credits
     - setup
     - 9644.7
     - 9649.3
     - +4.6
     - ``u_tracker_ne/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[11]$_SDFF_PN1_/D``
   * - shift
     - FF
     - out credits
     - hold
     - 66.1
     - 69.3
     - +3.2
     - ``u_tracker_sw/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[20]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out retire
     - setup
     - 9635.6
     - 9640.4
     - +4.9
     - ``u_tracker_se/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[27]$_DFFE_PP_/D``
   * - shift
     - FF
     - out retire
     - hold
     - 15.5
     - 18.1
     - +2.6
     - ``u_tracker_se/ret_data[18]$_DFF_P_/QN`` to ``u_retire/arrived_data[18]$_DFFE_PP_/D``
   * - shift
     - FF
     - out scan
     - setup
     - 5634.4
     - 5639.3
     - +5.0
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[171]$_DFFE_PP_/QN`` to ``scan_out[32]``
   * - shift
     - FF
     - out scan
     - hold
     - 137.6
     - 140.4
     - +2.8
     - ``u_tracker_ne/u_bank0/flag_target[104]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - shift
     - FF
     - out status
     - setup
     - 9574.5
     - 9579.7
     - +5.2
     - ``u_tracker_sw/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - shift
     - FF
     - out status
     - hold
     - 49.9
     - 53.0
     - +3.0
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in bist
     - setup
     - 363.9
     - 366.0
     - +2.1
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/D``
   * - mbist
     - SS
     - in bist
     - hold
     - 250.4
     - 255.0
     - +4.6
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in control
     - setup
     - 456.0
     - 457.7
     - +1.7
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - mbist
     - SS
     - in control
     - hold
     - 136.6
     - 141.9
     - +5.3
     - ``u_axi_regs/inject_handle[9]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[9]$_DFFE_PP_/D``
   * - mbist
     - SS
     - in credits
     - setup
     - 738.8
     - 739.9
     - +1.1
     - ``u_retire/ret_credit[3]$_SDFF_PN0_/QN`` to ``u_tracker_nw/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in credits
     - hold
     - 52.3
     - 56.9
     - +4.7
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - in lanes
     - setup
     - 725.5
     - 727.1
     - +1.7
     - ``u_ingress/lane_rt_data[29]$_DFFE_PP_/QN`` to ``u_tracker_nw/rt_data[29]$_DFF_P_/D``
   * - mbist
     - SS
     - in lanes
     - hold
     - 36.1
     - 41.5
     - +5.4
     - ``u_ingress/lane_rx_data[35]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[35]$_DFF_P_/D``
   * - mbist
     - SS
     - in scan
     - setup
     - 184.5
     - 186.5
     - +2.1
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[8]$_DFF_P_/SI``
   * - mbist
     - SS
     - in scan
     - hold
     - 38.1
     - 43.2
     - +5.2
     - ``scan_in[18]`` to ``u_tracker_ne/u_bank1/u_queue/entries[342]$_DFFE_PP_/SI``
   * - mbist
     - SS
     - out bist
     - setup
     - 675.0
     - 680.9
     - +5.9
     - ``u_tracker_sw/u_mbist.fail[0]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[8]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out bist
     - hold
     - 105.0
     - 107.8
     - +2.8
     - ``u_tracker_sw/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[2]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out credits
     - setup
     - 587.6
     - 592.8
     - +5.2
     - ``u_tracker_ne/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[15]$_SDFF_PN1_/D``
   * - mbist
     - SS
     - out credits
     - hold
     - 150.8
     - 152.8
     - +2.0
     - ``u_tracker_se/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[3]$_SDFF_PN1_/D``
   * - mbist
     - SS
     - out retire
     - setup
     - 530.6
     - 536.3
     - +5.7
     - ``u_tracker_se/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[27]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out retire
     - hold
     - 52.0
     - 53.9
     - +1.8
     - ``u_tracker_se/ret_data[18]$_DFF_P_/QN`` to ``u_retire/arrived_data[18]$_DFFE_PP_/D``
   * - mbist
     - SS
     - out scan
     - setup
     - 33.3
     - 39.1
     - +5.8
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[171]$_DFFE_PP_/QN`` to ``scan_out[32]``
   * - mbist
     - SS
     - out scan
     - hold
     - 240.1
     - 242.0
     - +1.9
     - ``u_tracker_ne/u_bank0/flag_target[104]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - mbist
     - SS
     - out status
     - setup
     - 450.3
     - 456.2
     - +5.9
     - ``u_tracker_sw/ecc_uncorr[0]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[14]$_SDFF_PN0_/D``
   * - mbist
     - SS
     - out status
     - hold
     - 114.4
     - 116.7
     - +2.3
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in bist
     - setup
     - 694.6
     - 697.5
     - +2.9
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_sw/u_mbist.fail[1]$_SDFFE_PP0P_/D``
   * - mbist
     - FF
     - in bist
     - hold
     - 124.7
     - 129.4
     - +4.7
     - ``bist_start_sampled$_DFF_P_/QN`` to ``u_tracker_ne/u_mbist.start_held$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in control
     - setup
     - 752.1
     - 754.7
     - +2.6
     - ``core_rst_n$_DFF_P_/QN`` to ``u_tracker_sw/reset_n$_DFF_P_/D``
   * - mbist
     - FF
     - in control
     - hold
     - 65.7
     - 70.4
     - +4.8
     - ``u_axi_regs/inject_handle[9]$_DFFE_PP_/QN`` to ``u_tracker_ne/inject_armed_handle[9]$_DFFE_PP_/D``
   * - mbist
     - FF
     - in credits
     - setup
     - 931.6
     - 934.0
     - +2.4
     - ``u_retire/ret_credit[3]$_SDFF_PN0_/QN`` to ``u_tracker_nw/retire_credits[2]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in credits
     - hold
     - 8.2
     - 12.9
     - +4.7
     - ``u_retire/ret_credit[2]$_SDFF_PN0_/QN`` to ``u_tracker_sw/retire_credits[0]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - in lanes
     - setup
     - 874.2
     - 877.0
     - +2.9
     - ``u_ingress/lane_rx_data[3]$_DFFE_PP_/QN`` to ``u_tracker_nw/rx_data[3]$_DFF_P_/D``
   * - mbist
     - FF
     - in lanes
     - hold
     - 5.6
     - 10.6
     - +5.0
     - ``u_ingress/lane_rx_data[4]$_DFFE_PP_/QN`` to ``u_tracker_sw/rx_data[4]$_DFF_P_/D``
   * - mbist
     - FF
     - in scan
     - setup
     - 301.4
     - 304.3
     - +2.9
     - ``scan_in[35]`` to ``u_tracker_sw/u_bank1/acks_read[8]$_DFF_P_/SI``
   * - mbist
     - FF
     - in scan
     - hold
     - 13.2
     - 17.8
     - +4.6
     - ``scan_in[13]`` to ``u_tracker_ne/u_bank0/u_queue/entries[393]$_DFFE_PP_/SI``
   * - mbist
     - FF
     - out bist
     - setup
     - 875.1
     - 880.1
     - +5.0
     - ``u_tracker_sw/u_mbist.fail[2]$_SDFFE_PP0P_/QN`` to ``bist_macro_fail[10]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out bist
     - hold
     - 47.3
     - 51.0
     - +3.7
     - ``u_tracker_sw/u_mbist.phase[3]$_DFF_P_/QN`` to ``bist_ctrl_done[2]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out credits
     - setup
     - 820.7
     - 825.3
     - +4.6
     - ``u_tracker_ne/credit_return[0]$_SDFF_PN0_/QN`` to ``u_ingress/credit[11]$_SDFF_PN1_/D``
   * - mbist
     - FF
     - out credits
     - hold
     - 66.1
     - 69.3
     - +3.2
     - ``u_tracker_sw/credit_return[1]$_SDFF_PN0_/QN`` to ``u_ingress/credit[20]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out retire
     - setup
     - 811.6
     - 816.4
     - +4.9
     - ``u_tracker_se/ret_valid$_SDFF_PN0_/QN`` to ``u_retire/arrived_data[27]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out retire
     - hold
     - 15.5
     - 18.1
     - +2.6
     - ``u_tracker_se/ret_data[18]$_DFF_P_/QN`` to ``u_retire/arrived_data[18]$_DFFE_PP_/D``
   * - mbist
     - FF
     - out scan
     - setup
     - 220.4
     - 225.3
     - +5.0
     - ``u_tracker_sw/u_bank1/u_out_queue/entries[171]$_DFFE_PP_/QN`` to ``scan_out[32]``
   * - mbist
     - FF
     - out scan
     - hold
     - 137.6
     - 140.4
     - +2.8
     - ``u_tracker_ne/u_bank0/flag_target[104]$_SDFFE_PN0P_/QN`` to ``scan_out[12]``
   * - mbist
     - FF
     - out status
     - setup
     - 750.5
     - 755.7
     - +5.2
     - ``u_tracker_sw/proto_err[1]$_SDFF_PN0_/QN`` to ``u_axi_regs/increment[1]$_SDFF_PN0_/D``
   * - mbist
     - FF
     - out status
     - hold
     - 49.9
     - 53.0
     - +3.0
     - ``u_tracker_nw/init_done$_SDFF_PN0_/QN`` to ``init_done$_SDFF_PN0_/D``
