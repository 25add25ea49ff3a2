# Port timing of the top in one mode and corner, either flat from its final database with the mode's
# constraints (flat), or with the top's Liberty view inside a wrapper that the chip's constraints
# drive (views). scripts/top_views_timing.py runs each session and writes the wrapper's files.
set platform $::env(FLOW_HOME)/platforms/asap7
set kind $::env(TV_KIND)

if {$kind eq "flat"} {
  source $platform/liberty_suppressions.tcl
}
foreach lib $::env(TV_LIBS) {
  read_liberty $lib
}
if {$kind eq "flat"} {
  read_db $::env(TV_ODB)
  read_spef $::env(TV_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/act_top_$::env(TV_MODE).sdc
  set_propagated_clock [all_clocks]

  # The budgets count from the clock arrival at the register that at_mean_arrival chose. An input
  # takes its late arrival for setup and its early one for hold. An output takes what the timer makes
  # of the reference pin as a capture clock, which for axi_clk mixes the early arrival at the clock
  # gate with the late one behind it, so each output's figure below gives the arrival that its worst
  # path counted from.
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts [format "reference %s %s %.4f %.4f" [lindex [split $key ,] 0] [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  write_sdc -no_timestamp -digits 4 $::env(TV_RESOLVED_SDC)
} else {
  read_verilog $::env(TV_WRAPPER)
  link_design $::env(TV_WRAPPER_TOP)
  read_sdc $::env(TV_SDC)
}

# worst slack of each port, from an input to every register and output, into an output from every
# register and input
foreach {direction ports where} [list in [all_inputs -no_clocks] -from out [all_outputs] -to] {
  foreach port $ports {
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach path [find_timing_paths $where $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set far [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]
          set worst [list $slack [get_full_name $far]]
          if {$kind eq "flat" && $direction eq "out"} {
            lappend worst [format %.4f [sta::time_sta_ui [$path target_clk_delay]]]
          }
        }
      }
      if {$worst eq ""} {
        puts "figure $direction [get_full_name $port] $check none"
      } else {
        puts "figure $direction [get_full_name $port] $check [format %.2f [lindex $worst 0]] [lrange $worst 1 end]"
      }
    }
  }
}
puts "top_views_timing: done"
