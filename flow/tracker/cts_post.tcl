set block [ord::get_db_block]

# register file branches
# Clocked 13 to 35 ps after the registers that write them, against their 50 ps of hold, the register
# files took 742 hold buffers, while their write side has over 400 ps of setup slack to give.
set flop_pins {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flop_pins [get_pins [$inst getName]/CLK]
  }
}
register_file_branches $::register_file_gates $flop_pins 40.0
detailed_placement
estimate_parasitics -placement

# port budgets against the built tree, then setup and hold repair at both corners
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
