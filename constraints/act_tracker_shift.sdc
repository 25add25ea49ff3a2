# core clock at the scan shift rate
create_clock -name core_clk -period 10000 [get_ports clk]

# scan shift mode: scan enable and scan mode are held high
set_case_analysis 1 [get_ports scan_en]

# clock port driver
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

source constraints/act_tracker_common.tcl

# scan ports
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
