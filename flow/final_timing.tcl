# routed timing of one mode at one corner, with the extracted parasitics
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

puts "mode $::env(TIMING_MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# register file paths, held to 50 ps of setup slack
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
foreach {label direction} {"from the register files" -from "into the register files" -to} {
  set paths [find_timing_paths -path_delay max $direction $macros]
  if {[llength $paths]} {
    puts [format "worst slack %s %.1f ps" $label [get_property [lindex $paths 0] slack]]
  }
}

report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 1
report_clock_skew -digits 1
