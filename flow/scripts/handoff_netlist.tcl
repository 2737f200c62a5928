# Verilog netlists of the final database, without and with supply pins
read_db $::env(LEVEL_DIR)/6_final.odb

# Fill and decap cells have no logic, so both netlists leave them out as 6_final.v does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST)
puts "netlists without and with supply pins, leaving out [llength $physical] fill and decap masters"
