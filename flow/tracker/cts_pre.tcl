# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

source flow/register_file_clocks.tcl
set ::register_file_gates [hold_register_file_gates]
