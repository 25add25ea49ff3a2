source flow/scan.tcl

# one chain for each scan port pair, numbered as the ports
set chains {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains [list $index [list "scan_in\[$index\]" "scan_out\[$index\]"]]
  }
}
scan_stitch [lmap chain [lsort -integer -index 0 $chains] {lindex $chain 1}] 400
