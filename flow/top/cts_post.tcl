set block [ord::get_db_block]

# The tree builder's latency balancing put 17 delay buffers ahead of the divider's clock gate, about
# 460 ps at the slow corner, where the gate's branch lacked about 150 ps. They are taken out, and the
# branches are balanced below with the timer's own figures.
set balance_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend balance_buffers $inst
  }
}
foreach inst $balance_buffers {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Moves the sinks onto the end of a chain of delay buffers that starts on their net.
proc delay_chain {name sinks steps location} {
  set block [ord::get_db_block]
  if {$steps == 0 || [llength $sinks] == 0} return
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set driver [[lindex $sinks 0] getNet]
  for {set step 0} {$step < $steps} {incr step} {
    set net [odb::dbNet_create $block ${name}_net_$step]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${name}_$step]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver
    [$buffer findITerm Y] connect $net
    set driver $net
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driver
  }
}

# partitions
# One buffer amid the partitions' clock pins drives a buffer beside each pin, in the channel outside the
# partition's edge, and that buffer drives the pin alone. A chain of delay buffers then goes ahead of
# the partitions or of the rest of the tree, whichever is early, to balance the partitions' flops (pin
# arrival plus the view's mean clock tree path at the slow corner) against the top's mean flop arrival.
# With one buffer driving all four pins over up to 80 um of wire, the pins saw 128 to 141 ps of
# transition at FF, while the partition's views assume the sharp transition of the views' file; the
# slow edge made the partitions' first clock buffer 11 ps slower and flat hold into them 15 ps worse
# than the views read (top run 9).
set root [[$block findBTerm clk] getNet]
set partition_net [odb::dbNet_create $block clk_partitions]
$partition_net setSigType CLOCK
set partition_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clkbuf_partitions]
set pin_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sum_x 0
set sum_y 0
foreach name $::partition_clocks {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
  set pin_net [odb::dbNet_create $block clk_$name]
  $pin_net setSigType CLOCK
  $iterm connect $pin_net
  set pin_buffer [odb::dbInst_create $block $pin_buffer_master clkbuf_$name]
  [$pin_buffer findITerm A] connect $partition_net
  [$pin_buffer findITerm Y] connect $pin_net
  # beside the pin, outside the partition's edge that the pin lies on; detailed placement legalizes it
  set box [$inst getBBox]
  set gap 1000
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set buffer_x [expr {[$box xMax] + $gap}]
  } else {
    set buffer_x [expr {[$box xMin] - $gap - [$pin_buffer_master getWidth]}]
  }
  $pin_buffer setLocation $buffer_x $y
  $pin_buffer setPlacementStatus PLACED
}
set count [llength $::partition_clocks]
$partition_buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
$partition_buffer setPlacementStatus PLACED
[$partition_buffer findITerm A] connect $root
[$partition_buffer findITerm Y] connect $partition_net

set view [open $::env(PARTITION_VIEWS)/act_tracker_SS.lib]
set text [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> min_tree]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> max_tree]} {
  utl::error FLW 944 "no clock tree path in the partition's slow view"
}
set insertion [expr {($min_tree + $max_tree) / 2.0}]

global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gated_clocks {}
foreach pin [all_registers -clock axi_clk -clock_pins] {
  dict set gated_clocks [get_full_name $pin] 1
}
set core_clocks {}
set axi_clocks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {[dict exists $gated_clocks [get_full_name $pin]]} {
    lappend axi_clocks $pin
  } else {
    lappend core_clocks $pin
  }
}
set partition_pins {}
foreach name $::partition_clocks {
  lappend partition_pins [get_pins $name/clk]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set chain_location [list [$port_box xMin] [expr {[$port_box yMax] + 2000}]]
set delay_step 23.0

# A chain changes the root net's load, and so the arrival on the other side of the root (20 ps in top
# run 5), so the branches are measured again and balanced in up to three passes.
set partition_head [$partition_buffer findITerm A]
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set partition_arrival [expr {[mean_arrival $partition_pins] + $insertion}]
  set flop_arrival [mean_arrival $core_clocks]
  set steps [expr {round(abs($partition_arrival - $flop_arrival) / $delay_step)}]
  utl::info FLW 945 [format "pass %d: partition flops at %.1f ps (pins plus %.1f ps inside), top flops at %.1f ps, %d delay buffers" \
    $pass $partition_arrival $insertion $flop_arrival $steps]
  if {$steps == 0} break
  if {$partition_arrival < $flop_arrival} {
    set late_sinks [list $partition_head]
  } else {
    set late_sinks {}
    foreach iterm [$root getITerms] {
      if {$iterm ne $partition_head} {
        lappend late_sinks $iterm
      }
    }
  }
  delay_chain clkbuf_delay$pass $late_sinks $steps $chain_location
  if {$partition_arrival < $flop_arrival} {
    set partition_head [[$block findInst clkbuf_delay${pass}_0] findITerm A]
  }
}

# divider's clock gate
set gate [lindex [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *u_clock_div*" *] 0]
set gate_clock [[$block findInst [get_full_name $gate]] findITerm CLK]
estimate_parasitics -placement
set flop_arrival [mean_arrival $core_clocks]
set axi_arrival [mean_arrival $axi_clocks]
set steps [expr {max(0, round(($flop_arrival - $axi_arrival) / $delay_step))}]
lassign [$gate_clock getAvgXY] found x y
delay_chain clkbuf_gate_delay [list $gate_clock] $steps [list $x $y]
global_connect
estimate_parasitics -placement
utl::info FLW 946 [format "divider gate: %d delay buffers for axi_clk flops at %.1f ps and core_clk flops at %.1f ps, now %.1f and %.1f ps" \
  $steps $axi_arrival $flop_arrival [mean_arrival $axi_clocks] [mean_arrival $core_clocks]]
utl::info FLW 947 [format "partition flops now at %.1f ps" [expr {[mean_arrival $partition_pins] + $insertion}]]

# register file branches
# The target macros' clock pins arrive ahead of the top's flops, whose update registers write them,
# as in the partition (flow/register_file_clocks.tcl).
set avoid_pins [list $gate_clock]
foreach name $::partition_clocks {
  lappend avoid_pins [[$block findInst $name] findITerm clk]
}

# Taps are limited to nets whose sinks all lie within 40 um of a target register file. Chosen by
# arrival alone, u_target_hi's branch hung on a level-2 net 200 um away, whose wire delayed a quarter
# of the tree by 65 ps and left 1,276 setup misses after the tree (third tree stage of release 1.2).
set macro_points {}
dict for {macro macro_gates} $::register_file_gates {
  lassign [[[$block findInst $macro] findITerm rclk] getAvgXY] found x y
  lappend macro_points [list $x $y]
}
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set near 0
    foreach point $macro_points {
      if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $reach} {
        set near 1
      }
    }
    if {!$near} {
      lappend avoid_pins $iterm
    }
  }
}
register_file_branches $::register_file_gates $core_clocks 40.0 $avoid_pins
global_connect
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
