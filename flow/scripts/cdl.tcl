# SPICE netlist of a level's final database, so that LVS at the top can compare the hardened block
# inside it at transistor level
read_db $::env(LEVEL_DIR)/6_final.odb
set masters [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
foreach macro $::env(MACROS) {
  lappend masters $::env(SRAM_DIR)/cdl/$macro.cdl
}
set netlist $::env(LEVEL_DIR)/6_final.cdl
write_cdl -include_fillers -masters $masters $netlist

# SRAMs as black boxes
# LVS compares only the pins of the kit's SRAMs, so each gets a subcircuit with its ports from the
# kit's netlist and nothing inside.
set out [open $netlist a]
foreach macro $::env(MACROS) {
  set kit [open $::env(SRAM_DIR)/cdl/$macro.cdl]
  foreach line [split [read $kit] \n] {
    if {[string match -nocase ".subckt $macro *" $line]} {
      puts $out "\n$line\n.ENDS"
    }
  }
  close $kit
}
close $out
