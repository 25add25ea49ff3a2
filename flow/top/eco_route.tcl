source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
set block [ord::get_db_block]

set changed {}
foreach list $::env(ECO_CHANGED) {
  set file [open $list]
  lappend changed {*}[read $file]
  close $file
}
set nets {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set file [open $::env(ECO_REROUTE_PINS)]
foreach pin [split [string trim [read $file]] "\n"] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  dict set nets [$net getName] $net
}
close $file
puts "[llength $changed] cells added or resized, [dict size $nets] nets to route again"

remove_fillers

# global route of the nets without wires
# The repair ran in earlier sessions, so an incremental global route here has nothing marked and routes
# no net (GRT-0014, 0 nets): new nets that span more than a cell then got no guide and stayed unrouted
# (FLW-0963 with three slew buffers). A full global route on the routed database routes only the nets
# whose wires were destroyed, 27 of them in that trial.
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose
set unguided [lmap name [dict keys $nets] {
  if {[llength [[dict get $nets $name] getGuides]]} continue
  set name
}]
if {[llength $unguided]} {
  utl::error FLW 966 "[llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
}

# detailed route
set drc_report $::env(REPORTS_DIR)/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set file [open $drc_report]
set violations [regexp -all -line {^violation type} [read $file]]
close $file
puts "detailed route: $violations violations"
if {$violations > 0} {
  utl::error FLW 962 "detailed route left $violations violations, see $drc_report"
}
if {![design_is_routed]} {
  utl::error FLW 963 "the design has unrouted nets"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/antennas.log]
if {$antenna_nets > 0} {
  utl::error FLW 964 "$antenna_nets nets break the antenna rules"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# final set, as the flow's final report writes it
write_db $::env(RESULTS_DIR)/6_final.odb
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
