# Liberty view of one corner, and the abstract, from a level's final database
# Each corner runs in a session of its own, because with several corners loaded the fast view takes
# the slow corner's clock-to-output.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

# the model holds the insertion delay from the clock pin, with no source latency
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEWS_CORNER) -cell_name $design $::env(VIEWS_LIB)

# write_timing_model sets the constraints' derating factors aside while it measures (OpenSTA,
# MakeTimingModel::saveSdc), so the setup and hold margins that the view gives an input carry no
# on-chip variation, while the level above and flat timing derate the clock tree and the input paths
# behind the pin: 7.6 ps of hold at FF on the partition's lane inputs. Each margin is measured here
# as write_timing_model measures it (input delay 0 on the clock's edge, no uncertainty, the worst
# register or macro check from the input, one transition at a time), with the derates and without.
# The figure without them must equal the view's own, or the session fails; the view then takes the
# figure with them.
proc input_margins {clock} {
  set period [get_property $clock period]
  set margins {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {check delay} {hold min setup max} {
        set paths [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
        set found 0
        foreach path $paths {
          if {[get_property [get_property $path endpoint] is_port]} continue
          if {[get_full_name [get_property $path endpoint_clock]] ne [get_full_name $clock]} continue
          set slack [get_property $path slack]
          dict set margins $name,$rf,$check [expr {$check eq "hold" ? -$slack : $period - $slack}]
          set found 1
          break
        }
        if {!$found && [llength $paths] == 100} {
          utl::error FLW 970 "$name $rf: no register among the 100 worst $check paths"
        }
      }
    }
  }
  return $margins
}

set clock [get_clocks core_clk]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set derated [input_margins $clock]
unset_timing_derate
set plain [input_margins $clock]

set file [open $::env(VIEWS_LIB)]
set lines [split [read $file] \n]
close $file
set out {}
set pin {}
set check {}
set rf {}
set replaced 0
set worst_mismatch 0.0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check {}
  } elseif {[regexp {timing_type : (hold|setup)_rising;} $line -> check]} {
  } elseif {[regexp {timing_type :} $line]} {
    set check {}
  } elseif {[regexp {(rise|fall)_constraint\(scalar\)} $line -> rf]} {
  } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)\s*$} $line -> head value tail]} {
    set key $pin,$rf,$check
    if {![dict exists $plain $key] || ![dict exists $derated $key]} {
      utl::error FLW 971 "view's $check margin for $pin $rf has no path in the measurement"
    }
    set mismatch [expr {abs([dict get $plain $key] - $value)}]
    set worst_mismatch [expr {max($worst_mismatch, $mismatch)}]
    if {$mismatch > 0.01} {
      utl::error FLW 972 [format "%s %s %s: measured %.5f ps without derates, the view has %s" $pin $rf $check [dict get $plain $key] $value]
    }
    set line [format "%s%.5f%s" $head [dict get $derated $key] $tail]
    incr replaced
  }
  lappend out $line
}
if {$replaced == 0} {
  utl::error FLW 973 "no setup or hold margin in the view"
}
set file [open $::env(VIEWS_LIB) w]
puts -nonewline $file [join $out \n]
close $file
utl::info FLW 974 [format "%d input margins derated (the view's own figures met within %.3f ps)" $replaced $worst_mismatch]

if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
