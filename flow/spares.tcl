set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# one group of spare cells: kind, cell, count
# A reset gate drives the D input of the flop with the same number, so that the pair is a flop with
# synchronous reset, as every register of the design is.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx1_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  mux   AO22x1_ASAP7_75t_L  1
  reset AND2x2_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L  1
}

# Each tie cell holds at most 12 inputs, half the fanout limit of the top's flow constraints, so that
# repair has no reason to buffer a tie net.
set spare_tie TIELOx1_ASAP7_75t_L
set spare_inputs_per_tie 12

# group pitch in um
set spare_pitch {
  act_tracker 20.736
  act_top     25.2
}

# the net that most scan flops share on a pin
proc busiest_net {block pin} {
  set counts {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict incr counts [$net getName] }
  }
  if {![dict size $counts]} {
    utl::error FLW 950 "no scan flop has a net on $pin"
  }
  set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [$block findNet $name]
}
set clock_net [busiest_net $block CLK]
set scan_enable_net [busiest_net $block SE]

set group_width 0
set group_inputs 0
foreach {kind cell count} $spare_mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 951 "no cell $cell for the spare $kind"
  }
  set group_width [expr {$group_width + $count * [$master getWidth]}]
  if {$kind ne "flop"} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr group_inputs $count }
    }
  }
}
set tie_master [$db findMaster $spare_tie]
set group_width [expr {$group_width + int(ceil(double($group_inputs) / $spare_inputs_per_tie)) * [$tie_master getWidth]}]

# The core is cut into columns and rows near the pitch. A grid cell of which at least a quarter is
# rows gets a group, in one row, as near the cell's centre as the rows allow. Rows exist only in the
# level's own standard-cell area, outside macros, their halos, partitions and the keep-out.
set pitch [expr {[dict get $spare_pitch [$block getName]] * $units}]
set core [$block getCoreArea]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
set cell_width [expr {double([$core dx]) / $columns}]
set cell_height [expr {double([$core dy]) / $lines}]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
}

set sites {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $cell_width}]
    set y0 [expr {[$core yMin] + $line * $cell_height}]
    set x1 [expr {$x0 + $cell_width}]
    set y1 [expr {$y0 + $cell_height}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set free 0
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $y0 || [$box yMin] >= $y1} continue
      set low [expr {max([$box xMin], $x0)}]
      set high [expr {min([$box xMax], $x1)}]
      if {$high <= $low} continue
      set free [expr {$free + ($high - $low) * [$box dy]}]
      if {$high - $low < $group_width} continue
      set site_width [[$row getSite] getWidth]
      set x [expr {min(max($centre_x - $group_width / 2, $low), $high - $group_width)}]
      set x [expr {[$box xMin] + int(ceil(($x - [$box xMin]) / $site_width)) * $site_width}]
      if {$x + $group_width > $high} { set x [expr {$x - $site_width}] }
      set y [$box yMin]
      set blocked 0
      foreach blockage $blockages {
        if {$x < [$blockage xMax] && [$blockage xMin] < $x + $group_width && $y < [$blockage yMax] && [$blockage yMin] < [$box yMax]} {
          set blocked 1
        }
      }
      if {$blocked} continue
      set distance [expr {hypot($x + $group_width / 2 - $centre_x, $y + [$box dy] / 2 - $centre_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $x $y [$row getOrient]]
      }
    }
    if {$free >= 0.25 * $cell_width * $cell_height && [llength $best]} {
      lappend sites [lrange $best 1 end]
    }
  }
}

# groups, numbered from the south-west corner row by row
# The top holds its scan enable untouched through global placement, so the hold is lifted while the
# spare flops join the net.
set enable_held [$scan_enable_net isDoNotTouch]
$scan_enable_net setDoNotTouch 0
set group 0
set held {}
foreach site $sites {
  lassign $site x y orient
  set prefix [format spare_%02d $group]
  set tie_net NULL
  set tie_load 0
  set ties 0
  set data_nets {}
  foreach {kind cell count} $spare_mix {
    set master [$db findMaster $cell]
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
    }
    for {set index 0} {$index < $count} {incr index} {
      if {$kind ne "flop" && ($tie_net eq "NULL" || $tie_load + [llength $inputs] > $spare_inputs_per_tie)} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
        [$tie findITerm L] connect $tie_net
        lappend held $tie
        set x [expr {$x + [$tie_master getWidth]}]
        set tie_load 0
        incr ties
      }

      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable_net
        [$inst findITerm D] connect [dict get $data_nets $index]
        continue
      }
      foreach pin $inputs {
        [$inst findITerm $pin] connect $tie_net
      }
      incr tie_load [llength $inputs]
      if {$kind eq "reset"} {
        set data_net [odb::dbNet_create $block ${prefix}_data_$index]
        [$inst findITerm Y] connect $data_net
        dict set data_nets $index $data_net
      }
      lappend held $inst
    }
  }
  incr group
}
$scan_enable_net setDoNotTouch $enable_held

# Repair must neither resize nor remove the spare gates and ties. The flops stay free, because the
# tree builder stops on a sink that is held (ODB-0370). A held cell is also left out of global_connect,
# so the supplies are connected first.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::info FLW 952 [format "%d spare groups of %.3f um on a %.3f x %.3f um grid (%d x %d)" $group \
  [expr {double($group_width) / $units}] [expr {$cell_width / $units}] [expr {$cell_height / $units}] $columns $lines]

# The chains are stitched after the spares are placed, so that the spare flops join them.
source $::env(SCAN_STITCH_TCL)
