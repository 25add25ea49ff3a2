proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# register file columns
# Bank 1 stands at the east edge and bank 0 in the middle, both in R0 with their pins facing west,
# toward the partition's pin edge. Bank 0's column sits where the area west of it holds bank 0
# and the lane, merge and bist logic, and the area east of it holds bank 1.
set west_area 0
set east_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match u_bank1/* [$inst getName]]} {
    set east_area [expr {$east_area + $area}]
  } else {
    set west_area [expr {$west_area + $area}]
  }
}

set macros {}
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_bank([01])_(state|acks)} [$inst getName] -> bank kind]} {
    dict set macros $bank $kind $inst
    incr found
  }
}
if {$found != 4} {
  utl::error FLW 900 "expected the four bank macros, found $found"
}

# The register file pins are 24 nm squares at the macro's west edge, 60 nm above a multiple of the
# M4 pitch from its origin. Each macro stands on a common multiple of the row height and the M4 pitch
# (2.16 um), so that an M4 track runs through every pin and the router reaches it on M4 from the west.
# Off that grid no track crosses a pin and detailed routing fails on them (DRT-0255).
set m4_pitch [[$tech findLayer M4] getPitch]
set macro_step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set macro_width [[[dict get $macros 0 state] getMaster] getWidth]
set macro_height [[[dict get $macros 0 state] getMaster] getHeight]
set column_gap [expr {int(ceil(double($macro_height + 4 * $row_height) / $macro_step)) * $macro_step - $macro_height}]
set logic_width [expr {[$core dx] - 2 * $macro_width}]
set share [expr {$west_area / ($west_area + $east_area)}]
set bank0_x [expr {[$core xMin] + round($logic_width * $share / $site_width) * $site_width}]
set bank1_x [expr {[$core xMax] - $macro_width}]
set acks_y [expr {round(([$core yMin] + ([$core dy] - 2 * $macro_height - $column_gap) / 2.0) / $macro_step) * $macro_step}]
set state_y [expr {$acks_y + $macro_height + $column_gap}]

foreach {bank x} [list 0 $bank0_x 1 $bank1_x] {
  foreach {kind y} [list acks $acks_y state $state_y] {
    set inst [dict get $macros $bank $kind]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
utl::info FLW 901 "bank 0 column at [expr {double($bank0_x) / $units}] um, bank 1 column at [expr {double($bank1_x) / $units}] um"

# pins
# Every pin is on the west edge, on M4 and M6 in turn. Lanes and credit returns come from the south
# end of the spine and take the lower part, retire records and status go north and take the upper
# part, and clock, reset, commands and test pins sit between them.
proc edge_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[([0-9]+)\]$} $name -> bit
        if {![info exists bit]} { set bit 0 }
        lappend matched [list $bit $name]
        unset bit
      }
    }
    foreach item [lsort -integer -index 0 $matched] { lappend names [lindex $item 1] }
  }
  return $names
}

proc place_west_pins {block names low high} {
  set tech [[ord::get_db] getTech]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex {M4 M6} [expr {$index % 2}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set origin [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
    set y [expr {$low + ($index + 0.5) * $step}]
    set y [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {double([$die xMin]) / $units}] [expr {double($y) / $units}]] \
      -force_to_die_boundary
    incr index
  }
}

set edge [$block getDieArea]
set height [$edge dy]
set lanes [edge_ports $block {lane_tx_valid lane_tx_data* lane_rx_valid lane_rx_data* lane_rt_valid lane_rt_data* credit_return*}]
set controls [edge_ports $block {clk rst_n inject_* bist_* scan_en scan_in* scan_out*}]
set retire [edge_ports $block {ret_credit ret_valid ret_data* init_done proto_err* stale* ecc_corr* ecc_uncorr*}]
place_west_pins $block $lanes [expr {0.04 * $height}] [expr {0.45 * $height}]
place_west_pins $block $controls [expr {0.45 * $height}] [expr {0.55 * $height}]
place_west_pins $block $retire [expr {0.55 * $height}] [expr {0.96 * $height}]

set placed [llength [concat $lanes $controls $retire]]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 902 "placed $placed pins of [llength [$block getBTerms]]"
}
