# Writes a layout database's netlist as Verilog, without taps, fill and decap, for the equivalence check
#   ODB=build/LEVEL/2_place.odb NETLIST=build/LEVEL/2_place.v

read_db $::env(ODB)

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
