# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# The register files leave the tree builder, which would balance them on a macro tree of their own,
# ahead of the flops. They join the register tree after it is built.
set ::register_file_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::register_file_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::register_file_clocks] register file clock pins held off the tree"
