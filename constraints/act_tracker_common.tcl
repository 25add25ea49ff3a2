# uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register file has only a typical view, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads, as the spine's buffers see them
# The clock port's driver is set by each mode's file and left out of the timing views' file, because
# write_timing_model counts it into every arc of a view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# spine inputs: lanes, credits, commands and test pins, 700 ps of the cycle spent at the top
set spine_inputs [get_ports {rst_n lane_tx_valid lane_tx_data[*] lane_rx_valid lane_rx_data[*] lane_rt_valid lane_rt_data[*] ret_credit inject_valid inject_handle[*] inject_mask[*] bist_mode bist_start scan_en}]
set_input_delay {*}$core_outside -max 700 $spine_inputs

# Every spine input comes from a top register or the top's input buffer over the spine, at least 20 ps
# at FF, so the partition's hold budget counts from there, in the flow as at sign-off. The top's flat
# timing checks the whole path.
set_input_delay {*}$core_outside -min 20 $spine_inputs

# spine outputs: retire records, credits, status pulses and bist results, 800 ps of the cycle left to
# the top, whose retire queue bypass and completion merge follow the pin
set spine_outputs [get_ports {credit_return[*] ret_valid ret_data[*] init_done proto_err[*] stale[*] ecc_corr[*] ecc_uncorr[*] bist_done bist_fail[*]}]
set_output_delay {*}$core_outside -max 800 $spine_outputs
set_output_delay {*}$core_outside -min 0 $spine_outputs
