# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# The register files leave the tree builder, which would balance them with the partitions on a macro
# tree ahead of the flops. Each joins the register tree of its own clock after the tree is built.
set ::register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set flops {}
    foreach sink [[$iterm getNet] getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend flops [[$sink getInst] getName]
      }
    }
    lappend ::register_file_clocks [list [$inst getName] $pin $flops]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::register_file_clocks] register file clock pins held off the tree"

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
