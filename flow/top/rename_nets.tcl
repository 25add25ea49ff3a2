# Nets that the clock tree hook of 3721d14 to af45860 named like their driving buffers take the names
# that the hook now gives them, because a netlist with a cell and a net of one name cannot be read by
# Yosys. Run on a routed database: names change, wires and cells stay.
read_db $::env(RENAME_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(clkbuf_(gate_)?delay)_([0-9]+)$} $name -> stem gate step] && [$block findInst $name] ne ""} {
    $net rename ${stem}_net_$step
    incr renamed
  }
}
utl::info FLW 950 "$renamed nets renamed"
write_db $::env(RENAME_ODB)
write_verilog $::env(RENAME_NETLIST)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RENAME_SPEF)
