# A buffer of its own for each spare flop far from its clock driver.
# The spare groups are spread over the top's standard-cell area, channels included, where no design
# register lies, and the tree builder hangs such a flop on whichever net of the tree clusters it: in
# the release 1.2 build spare_20_flop_0 sat 93 um from its level-6 driver, with a clock transition of
# 116.5 ps at TT against the specification's 60 ps. A spare flop whose clock pin lies more than
# ECO_SPARE_CLOCK_DISTANCE um (Manhattan) from its driver's output gets a buffer halfway between the
# two, which drives that pin alone. A spare flop's D comes from its tied reset gate, so only its scan
# chain links and its scan enable see the later edge, and the hold and setup sessions that follow
# time them in every mode.
read_db $::env(ECO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {$::env(ECO_SPARE_CLOCK_DISTANCE) * $units}]
set master [$db findMaster $::env(ECO_SPARE_CLOCK_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 970 "no cell $::env(ECO_SPARE_CLOCK_BUFFER) for the spare flops' clock buffers"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    utl::error FLW 971 "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

set far {}
set flops 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  incr flops
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    utl::error FLW 972 "spare flop [$inst getName] has no clock net"
  }
  set drivers [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $drivers] != 1} {
    utl::error FLW 973 "clock net [$net getName] of [$inst getName] has [llength $drivers] drivers"
  }
  lassign [pin_xy [lindex $drivers 0]] dx dy
  lassign [pin_xy $clock] fx fy
  set distance [expr {abs($fx - $dx) + abs($fy - $dy)}]
  puts [format "spare clock: %s on %s, %.1f um from its driver" [$inst getName] [$net getName] \
    [expr {double($distance) / $units}]]
  if {$distance > $limit} {
    lappend far [list $inst $clock $net $dx $dy $fx $fy $distance]
  }
}
if {!$flops} {
  utl::error FLW 974 "the database has no spare flop"
}

set added {}
if {[llength $far]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach entry $far {
    lassign $entry flop clock net dx dy fx fy distance
    set name [$flop getName]_clkbuf
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block [$flop getName]_clk]
    $out setSigType CLOCK
    $clock disconnect
    $clock connect $out
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        [$buffer findITerm [$mterm getName]] connect $net
      } else {
        [$buffer findITerm [$mterm getName]] connect $out
      }
    }
    $buffer setLocation [expr {($dx + $fx) / 2 - [$master getWidth] / 2}] [expr {($dy + $fy) / 2 - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend added $name
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Legalization must leave the buffer near the middle, or one of the two wires stays long.
  foreach entry $far {
    lassign $entry flop clock net dx dy fx fy distance
    set buffer [$block findInst [$flop getName]_clkbuf]
    set input [lindex [lmap iterm [$buffer getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
    lassign [pin_xy $input] bx by
    set first [expr {abs($bx - $dx) + abs($by - $dy)}]
    set second [expr {abs($fx - $bx) + abs($fy - $by)}]
    puts [format "spare clock: %s buffered, %.1f um to the buffer and %.1f um on to the flop, from %.1f um" \
      [$flop getName] [expr {double($first) / $units}] [expr {double($second) / $units}] [expr {double($distance) / $units}]]
    if {max($first, $second) > 0.6 * $distance} {
      utl::error FLW 975 "the clock buffer of [$flop getName] was legalized too far from the middle"
    }
  }
}
puts "spare clock: [llength $added] of $flops spare flops buffered"

set file [open $::env(ECO_CHANGED_OUT) w]
foreach name $added {
  puts $file $name
}
close $file
write_db $::env(ECO_ODB_OUT)
