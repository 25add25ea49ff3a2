# core clock
create_clock -name core_clk -period 1176 [get_ports clk]

# The flow times the functional and bist modes together, so that placement and repair serve both.
# Only scan shift is held off, since it runs at 10 ns and is judged in its own mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/act_tracker_common.tcl

# The partition's timing views are written from this file, and write_timing_model would count a
# driving cell on the clock port into every arc of the views, so the clock port is driven ideally here.
set_drive 0 [get_ports clk]

# bist_mode is static: every mode holds it by case analysis, and this file, which times the functional
# and bist modes together, leaves out the paths that start at it.
set_false_path -from [get_ports bist_mode]

# scan ports
set_input_delay {*}$core_outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
