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
