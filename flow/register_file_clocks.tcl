# The register files' clock gates leave the tree builder, which would balance the gates and the
# register files behind them on a tree of their own, ahead of the flops. Each register file gets its
# own branch once the tree is built.
proc hold_register_file_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set macro {}
    foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$sink getInst] getMaster] getName] eq "fakeregfile_128x64"} {
        set macro [[$sink getInst] getName]
      }
    }
    if {$macro eq ""} continue
    dict lappend gates $macro [$inst getName]
    [$inst findITerm CLK] disconnect
  }
  utl::info FLW 930 "[dict size $gates] register files with their clock gates held off the tree"
  return $gates
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Each register file's two clock gates hang on a buffer beside them, fed from the tree net whose
# arrival brings the register file's clock pins lead ps ahead of the mean arrival at flop_pins, at the
# slow corner. The gates drive 25 fF of register file pin each, which the wrapper's ICGx1 takes to
# about 140 ps of transition at SS, so they are sized up here.
# Nets on the way from the root to any of the avoid pins are not used as taps, so that a branch
# adds no load ahead of them.
proc register_file_branches {gates flop_pins lead {avoid_pins {}}} {
  set block [ord::get_db_block]
  set avoid {}
  foreach iterm $avoid_pins {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![dict exists $avoid [$net getName]]} {
      dict set avoid [$net getName] 1
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [expr {[mean_arrival $flop_pins] - $lead}]

  # tree nets by the arrival at their driver
  set taps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $avoid [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend taps [list [get_property [get_pins [[$iterm getInst] getName]/Y] arrival_max_rise] $net]
      }
    }
  }
  set taps [lsort -real -index 0 $taps]

  dict for {macro macro_gates} $gates {
    set inst [$block findInst $macro]
    lassign [[$inst findITerm rclk] getAvgXY] found x y
    set name [string map {. _ / _} $macro]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $clock_buffer clkbuf_$name]
    [$buffer findITerm Y] connect $net
    foreach gate $macro_gates {
      set gate_inst [$block findInst $gate]
      $gate_inst swapMaster $gate_master
      [$gate_inst findITerm CLK] connect $net
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED

    # the branch's own delay is measured on the first tap, and the tap chosen again with it
    set branch 60.0
    set tap {}
    for {set pass 0} {$pass < 2} {incr pass} {
      set choice [lindex $taps 0]
      foreach entry $taps {
        if {[lindex $entry 0] + $branch <= $target} {
          set choice $entry
        }
      }
      if {$tap ne ""} {
        [$buffer findITerm A] disconnect
      }
      set tap [lindex $choice 1]
      [$buffer findITerm A] connect $tap
      estimate_parasitics -placement
      set arrival [get_property [get_pins $macro/rclk] arrival_max_rise]
      set branch [expr {$arrival - [lindex $choice 0]}]
    }
    utl::info FLW 931 [format "%s: gates on clkbuf_%s from %s, clock pins at %.1f ps for a target of %.1f ps" \
      $macro $name [$tap getName] $arrival $target]
  }
}
