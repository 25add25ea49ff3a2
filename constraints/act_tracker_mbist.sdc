# core clock
create_clock -name core_clk -period 1176 [get_ports clk]

# memory bist mode: scan pins are held low
set_case_analysis 0 [get_ports scan_en]
# memory bist mode: the collars select the bist controller
set_case_analysis 1 [get_ports bist_mode]

# clock port driver
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

source constraints/act_tracker_common.tcl

# scan ports, idle during bist
set_input_delay {*}$core_outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
