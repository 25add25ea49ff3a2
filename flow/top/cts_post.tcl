set block [ord::get_db_block]

# register file clock pins on the leaf net of the nearest flip-flop of the same clock
foreach entry $::register_file_clocks {
  lassign $entry name pin flops
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach flop $flops {
    set clock [[$block findInst $flop] findITerm CLK]
    lassign [$clock getAvgXY] ok flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$clock getNet]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "$name/$pin shares its clock net with no flip-flop"
  }
  $iterm connect [lindex $best 1]
  utl::info FLW 942 "$name/$pin on [[lindex $best 1] getName]"
}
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
