source flow/top/eco_load.tcl
set_dont_use $::env(ECO_DONT_USE)

set mode $::env(ECO_MODE)
set margin $::env(ECO_HOLD_MARGIN)
set limit $::env(ECO_HOLD_LIMIT)
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses [llength [find_timing_paths -path_delay min -slack_max $limit -group_path_count 100000 -endpoint_path_count 1]]
puts [format "hold %s FF before: worst %.1f ps, %d endpoints below %s ps, %d nets estimated" \
  $mode $worst $misses $limit [dict size $estimated]]
report_tns -min -digits 1

set slew_repair [expr {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""}]
set added {}
if {$misses > 0 || $slew_repair} {
  remove_fillers

  # Every placed cell is locked through the repair, because the resizer legalizes between its passes
  # and moved 1,166 routed cells in a trial. Only new and resized cells are placed afterwards.
  set cells {}
  set locked {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  if {$slew_repair} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
  }
  if {$misses > 0} {
    repair_timing -hold -hold_margin $margin -verbose
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend added $name
    } elseif {[dict get $cells $name] ne [[$inst getMaster] getName]} {
      lappend added $name
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold %s FF after: worst %.1f ps, %d cells added or resized" $mode $worst [llength $added]]
  report_check_types -max_slew -max_capacitance -violators
  report_tns -min -digits 1
} else {
  puts "hold $mode FF: no endpoint below $limit ps, nothing repaired"
}

set file [open $::env(ECO_CHANGED_OUT) w]
foreach name $added {
  puts $file $name
}
close $file
write_db $::env(ECO_ODB_OUT)
