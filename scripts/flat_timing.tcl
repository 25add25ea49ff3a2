# Usage, from the project's root (paths in the environment):
#   FLAT_TOP_NETLIST=... FLAT_PARTITION_NETLIST=... [FLAT_TOP_SPEF=... FLAT_PARTITION_SPEF=...] sta -no_splash -exit scripts/flat_timing.tcl
# Before extraction, each level's netlist and placement parasitics come from its database:
#   FLAT_EXPORT_DB=x.odb FLAT_EXPORT_NETLIST=x.v FLAT_EXPORT_SPEF=x.spef openroad -no_splash -exit scripts/flat_timing.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set slow_libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*]
set fast_libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_FF_nldm_2*]
set macro_lib $platform/lib/NLDM/fakeregfile_128x64.lib

proc need {name} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "flat_timing: FAIL: $name is not set or names no file"
    exit 1
  }
  return $::env($name)
}

# export of one level, run by openroad
if {[info exists ::env(FLAT_EXPORT_DB)]} {
  foreach lib [concat $slow_libs [list $macro_lib]] {
    read_liberty $lib
  }
  read_db [need FLAT_EXPORT_DB]
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_EXPORT_SPEF)
  write_verilog $::env(FLAT_EXPORT_NETLIST)
  exit 0
}

set modes {func shift mbist}
if {[info exists ::env(FLAT_MODES)]} {
  set modes $::env(FLAT_MODES)
}

# each mode in a session of its own, since constraints cannot be unloaded
if {![info exists ::env(FLAT_MODE)]} {
  need FLAT_TOP_NETLIST
  need FLAT_PARTITION_NETLIST
  set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
  set failed 0
  foreach mode $modes {
    set ::env(FLAT_MODE) $mode
    set status [catch {exec [info nameofexecutable] -no_splash -exit -threads $threads [info script] 2>@1} output]
    foreach line [split $output \n] {
      if {[regexp {^(mode|flat_timing|note)} $line]} { puts $line }
    }
    if {$status || ![regexp -line {^mode \S+ done$} $output]} {
      if {![regexp -line {^mode \S+ \S+ \S+: worst} $output]} {
        puts "flat_timing: mode $mode did not run:"
        puts [join [lrange [split $output \n] end-20 end] \n]
      }
      set failed 1
    }
  }
  if {$failed} {
    puts "flat_timing: FAIL"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

set mode $::env(FLAT_MODE)
set sdc constraints/act_top_$mode.sdc
if {![file exists $sdc]} {
  puts "flat_timing: FAIL: no constraints $sdc"
  exit 1
}

# libraries by corner
define_corners slow fast
foreach lib [concat $slow_libs [list $macro_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $macro_lib]] {
  read_liberty -corner fast $lib
}

# both levels linked into one
read_verilog [need FLAT_PARTITION_NETLIST]
read_verilog [need FLAT_TOP_NETLIST]
link_design act_top
set partitions [get_cells -filter "ref_name == act_tracker" *]
if {[llength $partitions] != 4} {
  puts "flat_timing: FAIL: [llength $partitions] partition instances linked, not 4"
  exit 1
}

# parasitics
if {[info exists ::env(FLAT_TOP_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner [need FLAT_TOP_SPEF]
    foreach partition $partitions {
      read_spef -corner $corner -path [get_full_name $partition] [need FLAT_PARTITION_SPEF]
    }
  }
} else {
  puts "note: mode $mode without parasitics, wires count as zero"
}

read_sdc $sdc

# the locked uncertainty and derates, whatever the mode's file says
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

proc figures {mode corner kind} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay $delay -corner $corner]
  if {[llength $worst] == 0} {
    puts "flat_timing: FAIL: mode $mode has no $kind path at the $corner corner"
    exit 1
  }
  set slack [get_property [lindex $worst 0] slack]
  puts [format "mode %s %s %s: worst slack %.1f ps, TNS %.1f ps, %d failing endpoints" $mode $corner $kind $slack $tns [llength $paths]]
  return [expr {$slack < 0}]
}

set violated [figures $mode slow setup]
incr violated [figures $mode fast hold]
if {$violated} {
  report_checks -path_delay max -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1
  exit 1
}
puts "mode $mode done"
