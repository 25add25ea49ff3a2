# Scan flops replace the plain ones after floorplanning, so that placement and its timing see
# them, and chains are stitched by location after global placement. The kit's SDFH cells have
# only QN, so every chain inverts from one flop to the next.

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(.+)$} $master -> drive flavour]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # every register must now be a scan flop
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match SDFL* $master]} {
      utl::error FLW 910 "[$inst getName] ($master) has no scan counterpart"
    }
  }
  utl::info FLW 911 "$swapped flip-flops swapped to scan flip-flops"
}

# In shift mode scan_mode holds the divider's clock gate open, so every register shifts on core_clk and
# a chain may pass from the core clock's registers to the AXI clock's. The flops are cut into vertical
# strips of equal count, one strip a chain, and each strip is walked from south to north.
proc scan_stitch {chain_pairs max_length} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set strips [llength $chain_pairs]
  set by_x [lsort -command scan_by_x $flops]
  set length [expr {int(ceil(double([llength $by_x]) / $strips))}]

  set longest 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $by_x [expr {$strip * $length}] [expr {($strip + 1) * $length - 1}]]
    set ordered [lsort -command scan_by_y $members]
    lassign [lindex $chain_pairs $strip] scan_in scan_out
    scan_connect $block $scan_in $scan_out $ordered
    set longest [expr {max($longest, [llength $ordered])}]
    set clocks {}
    foreach flop $ordered {
      dict incr clocks [[[$flop findITerm CLK] getNet] getName]
    }
    utl::info FLW 913 "chain $strip: $scan_in to $scan_out, [llength $ordered] flops, [join [lmap {clock count} $clocks {list $count on $clock}] {, }]"
  }
  if {$longest > $max_length} {
    utl::warn FLW 914 "longest chain has $longest flops, over the limit of $max_length"
  }
}

proc scan_by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

proc scan_by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

# Placement buffers ports before chains are stitched, and a scan input that fed nothing then got no
# buffer, so the stitch puts a buffer at each end of a chain that lacks one, at the port.
proc scan_port_buffer {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]} {
      return $inst
    }
  }
  return NULL
}

proc scan_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]} { return $iterm }
  }
}

proc scan_add_buffer {block bterm input_net output_net} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[regsub -all {[][]} [$bterm getName] _]_buffer"]
  [scan_pin $buffer in] connect $input_net
  [scan_pin $buffer out] connect $output_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# scan_in port, flops in order, scan_out port
proc scan_connect {block scan_in scan_out flops} {
  set bterm [$block findBTerm $scan_in]
  set net [$bterm getNet]
  set buffer [scan_port_buffer $net in]
  if {$buffer ne "NULL"} {
    set net [[scan_pin $buffer out] getNet]
  } else {
    set port_net $net
    set net [odb::dbNet_create $block "[regsub -all {[][]} $scan_in _]_buffered"]
    scan_add_buffer $block $bterm $port_net $net
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  scan_drive_port $block $scan_out $net
}

# The RTL ties each scan output low: the tie cell is removed and the port, or its buffer, takes the
# chain's last net.
proc scan_drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set buffer [scan_port_buffer [$bterm getNet] out]
  if {$buffer ne "NULL"} {
    set input [scan_pin $buffer in]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net [$bterm getNet]
    $bterm disconnect
    set port_net [odb::dbNet_create $block "[regsub -all {[][]} $port _]_buffered"]
    $bterm connect $port_net
    scan_add_buffer $block $bterm $net $port_net
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength [$tie_net getITerms]] == [llength $drivers]} {
      foreach inst $drivers { odb::dbInst_destroy $inst }
      odb::dbNet_destroy $tie_net
    }
  }
}

# After the tree is built, each chain is ordered again by clock arrival, so that no link runs against
# the tree. A link from one flop's QN straight to the next one's SI misses hold by the amount that its
# capture clock comes later than its launch, and the flow padded such links with hold buffers. The
# flops are taken in steps of step_ps of arrival, latest first, and within a step in their stitched
# order, with the direction turning at every step, so the chain still walks its strip.
proc scan_order_by_arrival {step_ps} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  report_worst_slack -max
  set chains 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} continue
    set flops {}
    set net [$bterm getNet]
    set head {}
    while {1} {
      set si [scan_next_input $net SI]
      if {$si eq ""} break
      if {$head eq ""} { set head [$si getNet] }
      lappend flops [$si getInst]
      set net [[[$si getInst] findITerm QN] getNet]
    }
    if {[llength $flops] < 2} continue
    set exit [scan_next_exit $net]
    if {$exit eq ""} {
      utl::error FLW 915 "chain from [$bterm getName] reaches no scan output"
    }

    set steps {}
    foreach flop $flops {
      set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
      dict lappend steps [expr {int(floor($arrival / $step_ps))}] $flop
    }
    set ordered {}
    set turn 0
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
      set members [dict get $steps $step]
      if {$turn} { set members [lreverse $members] }
      lappend ordered {*}$members
      set turn [expr {!$turn}]
    }

    set loose {}
    foreach flop $ordered {
      set iterm [$flop findITerm SI]
      lappend loose [$iterm getNet]
      $iterm disconnect
    }
    set net $head
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    if {[$exit getNet] ne $net} {
      lappend loose [$exit getNet]
      $exit disconnect
      $exit connect $net
    }
    scan_remove_unloaded $loose
    incr chains
  }
  utl::info FLW 916 "$chains chains ordered by clock arrival in steps of $step_ps ps"
}

# the first input pin of that name behind a net, through repeaters
proc scan_next_input {net pin} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq $pin} { return $iterm }
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[scan_pin [$iterm getInst] out] getNet]
      }
    }
  }
  return ""
}

# the input pin on the chain's last net that leads to a scan output port
proc scan_next_exit {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set pending [list [[scan_pin $inst out] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      foreach port [$current getBTerms] {
        if {[string match scan_out* [$port getName]]} { return $iterm }
      }
      foreach next [$current getITerms] {
        if {[$next isInputSignal] && [regexp {^(BUF|HB)} [[[$next getInst] getMaster] getName]]} {
          lappend pending [[scan_pin [$next getInst] out] getNet]
        }
      }
    }
  }
  return ""
}

# repeaters left with no load once the chain moved off them
proc scan_remove_unloaded {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads > 0} continue
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
    set input [[scan_pin $driver in] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend nets $input
    incr removed
  }
  if {$removed} { utl::info FLW 917 "$removed repeaters left without load removed" }
}
