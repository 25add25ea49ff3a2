# Boundary paths of the top in one mode and corner, either with the partition's Liberty view (abstract) or
# with both netlists and parasitics linked into one (flat). scripts/abstract_timing.py runs each session.
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(AT_MODE)
set corner $::env(AT_CORNER)
set kind $::env(AT_KIND)

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_nldm_2*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$kind eq "abstract"} {
  read_liberty $::env(AT_PARTITION_LIB)
} else {
  read_verilog $::env(AT_PARTITION_NETLIST)
}
read_verilog $::env(AT_TOP_NETLIST)
link_design act_top

set partitions [get_cells -filter "ref_name == act_tracker" *]
if {[llength $partitions] != 4} {
  puts "abstract_timing: FAIL: [llength $partitions] partition instances"
  exit 1
}

# parasitics
read_spef $::env(AT_TOP_SPEF)
if {$kind eq "flat"} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(AT_PARTITION_SPEF)
  }
}

# The top's port budgets count from the mean clock arrival at its own registers, since sign-off reads
# the partitions as blocks. Flat, the partitions' 14,400 registers would join that mean and move it
# 10 ps later at SS, and every path from or to a top port with it, so both sessions stop the clock at
# the top's buffer before each partition while the constraints are read.
set partition_clocks {}
foreach partition $partitions {
  set instance [get_full_name $partition]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $instance/clk]] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "abstract_timing: FAIL: [llength $drivers] drivers of the clock into $instance"
    exit 1
  }
  lappend partition_clocks {*}$drivers
}
set_disable_timing $partition_clocks
set ::clock_tree_built 1
read_sdc constraints/act_top_$mode.sdc
unset_disable_timing $partition_clocks
set_propagated_clock [all_clocks]

# partition port groups, by direction
set groups {
  in lanes {lane_tx_valid lane_tx_data[*] lane_rx_valid lane_rx_data[*] lane_rt_valid lane_rt_data[*]}
  in credits {ret_credit}
  in control {rst_n inject_valid inject_handle[*] inject_mask[*]}
  in bist {bist_mode bist_start}
  in scan {scan_en scan_in[*]}
  out retire {ret_valid ret_data[*]}
  out credits {credit_return[*]}
  out status {init_done proto_err[*] stale[*] ecc_corr[*] ecc_uncorr[*]}
  out bist {bist_done bist_fail[*]}
  out scan {scan_out[*]}
}

# An input of the view ends a path at its setup and hold arcs, and an output starts at the clock pin,
# so the view's inputs are path ends and every other pin is passed through.
foreach {direction group patterns} $groups {
  foreach partition $partitions {
    set instance [get_full_name $partition]
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    if {[llength $pins] == 0} {
      puts "abstract_timing: FAIL: no pins $instance/$patterns"
      exit 1
    }
    set where [expr {$kind eq "abstract" && $direction eq "in" ? "-to" : "-through"}]
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths -path_delay $delay $where $pins -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$worst eq ""} {
        puts "figure $direction $group $check $instance none"
      } else {
        puts [format "figure %s %s %s %s %.2f %s %s" $direction $group $check $instance {*}$worst]
      }
    }
  }
}
puts "abstract_timing: done"
