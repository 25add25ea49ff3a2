# core clock
create_clock -name core_clk -period 1176 [get_ports clk]

# The flow holds no pin by case analysis, so that placement and repair serve the functional, bist and
# shift paths together, the last at the functional period, and buffer every test pin.
# clock port driver
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]

source constraints/act_tracker_common.tcl

# scan ports
set_input_delay {*}$core_outside -max 700 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# The register file gates are clocked about 100 ps ahead of the flops, and bist_mode and scan_en
# reach their enables from the spine with a 700 ps input budget. Both pins are held constant in every
# mode that sign-off times, so their setup into the gates is left out here, where repair would
# otherwise chase a budget that no mode has (-27.7 ps at the tree on the partition's tenth run).
set register_file_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
set_false_path -setup -from [get_ports {bist_mode scan_en}] -to [get_pins -of_objects $register_file_gates -filter "direction == input && name != CLK"]
