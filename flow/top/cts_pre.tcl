# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

source flow/register_file_clocks.tcl
set ::register_file_gates [hold_register_file_gates]

# The tree builder balances the partitions' clock pins against their internal insertion delay in the
# wrong direction (their flops came 480 ps after the top's), so the partitions leave the tree too. The
# post hook drives them from the clock root and delays the top's own tree to match.
set ::partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "act_tracker"} continue
  lappend ::partition_clocks [$inst getName]
  [$inst findITerm clk] disconnect
}
utl::info FLW 943 "[llength $::partition_clocks] partition clock pins held off the tree"
