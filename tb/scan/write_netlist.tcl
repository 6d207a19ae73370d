# Netlist of a layout, with its scan chains, for gate-level runs
# Fill, decap, tap and end cells have no logic and no simulation model.
read_db $::env(NETLIST_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
