# core clock
create_clock -name core_clk -period 1176 [get_ports clk]

# axi_clk is the output of the divider's clock gate, one high phase of core_clk in every second cycle.
# Its source is the clock port because OpenSTA does not return from a generated clock whose source is the gate's own CLK pin.
set axi_gate [get_full_name [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *u_clock_div*" *]]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins $axi_gate/GCLK]

# The flow holds no pin by case analysis, so that placement and repair serve the functional, bist and
# shift paths together, the last at the functional period, and buffer every test pin.
# clock port driver
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

source constraints/act_top_common.tcl

# flush request inputs
set_input_delay {*}$core_outside -max 470 [get_ports {flreq_valid flreq_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {flreq_valid flreq_data[*]}]

# scan ports
set_input_delay {*}$core_outside -max 530 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# With both corners in one session, OpenSTA gives axi_clk the slow corner's latency up to its clock
# gate at the fast corner too, so hold from core_clk into axi_clk read up to 133 ps short, and repair
# padded 1,056 endpoints with 1,977 buffers that sign-off, one corner at a time, does not need. Hold
# between the two clocks is timed by sign-off and by the project's flat timing, each one corner at a time,
# and repaired by the ECO stage. The other direction is misread the same way: with it timed, repair after
# the tree put up to 8 buffers on axi_clk to core_clk scan links that read +85 ps at FF alone, and 362
# hold buffers more in all (2,145 against 1,783, release 1.2 tree trials).
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]

# Wide enables such as the scan enable of the epoch bits are split into trees before routing, because
# one buffer for 94 scan enable pins came out at 0.51 ns of slew once routed.
set_max_fanout 24 [current_design]

# The scan enable switches only in shift mode, which sign-off times at 10 ns, while this file times
# every path at the functional period. Its setup is left out here, so that repair buffers its tree for
# slew and fanout without chasing a functional-period budget that no mode has (65 ps short in top run 5).
set_false_path -setup -from [get_ports scan_en]

# bist_mode is held constant in every mode that sign-off times, while the register file gates of
# the top and of the partitions, clocked ahead of the flops, give it a setup budget that no mode has:
# repair after the tree read -110.4 ps at u_tracker_se/bist_mode in the first release 1.2 build. Its
# setup is left out here, as the scan enable's is.
set_false_path -setup -from [get_ports bist_mode]
