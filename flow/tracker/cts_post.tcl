set block [ord::get_db_block]

# register file clock pins on the leaf net of the nearest flip-flop
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  lappend leaves [list {*}[$iterm getAvgXY] [$iterm getNet]]
}
foreach entry $::register_file_clocks {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf ok leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $iterm connect [lindex $best 1]
  utl::info FLW 931 "$name/$pin on [[lindex $best 1] getName]"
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
