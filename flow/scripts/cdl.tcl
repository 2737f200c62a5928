# SPICE netlist of a level's final database, so that LVS at the top can compare the hardened block
# inside it at transistor level
read_db $::env(LEVEL_DIR)/6_final.odb
set masters [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
foreach macro $::env(MACROS) {
  lappend masters $::env(SRAM_DIR)/cdl/$macro.cdl
}
write_cdl -include_fillers -masters $masters $::env(LEVEL_DIR)/6_final.cdl
