# placed timing of one mode, with placement parasitics, and its worst paths by start and end class
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

puts "mode $::env(TIMING_MODE)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# a class is a port, a macro, or a register named down to its second level of hierarchy
proc path_class {pin} {
  if {[get_property $pin is_port]} {
    return "port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]"
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[string match */u_macro $name]} {
    return "macro [regsub {/u_macro$} $name {}]"
  }
  set parts [split [regsub -all {\[[0-9]+\]|\$.*$|_reg$} $name {}] /]
  return "register [join [lrange $parts 0 1] /]"
}

set classes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 100] {
  set key "[path_class [get_property $path_end startpoint]] -> [path_class [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0]
  }
  lassign [dict get $classes $key] worst count
  dict set classes $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
}
puts "worst paths by class (endpoints within 100 ps of failing)"
set rows {}
dict for {key figures} $classes {
  lappend rows [list {*}$figures $key]
}
foreach row [lsort -real -index 0 $rows] {
  puts [format "%9.1f ps %6d  %s" {*}$row]
}

# register file paths, held to 50 ps of setup slack, ports and partition pins
proc report_worst {label args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {[llength $paths]} {
    puts [format "worst slack %s %.1f ps" $label [get_property [lindex $paths 0] slack]]
  }
}
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64" *]
report_worst "from the register files" -from $macros
report_worst "into the register files" -to $macros
report_worst "from input ports" -from [all_inputs]
report_worst "to output ports" -to [all_outputs]
set partitions [get_cells -quiet -hierarchical -filter "ref_name == act_tracker" *]
if {[llength $partitions]} {
  report_worst "from partition pins" -from $partitions
  report_worst "to partition pins" -to $partitions
}

report_checks -path_delay max -group_path_count 3 -format full -digits 1
