# Slice grid: Metal1 rails, TopMetal1 and TopMetal2 straps as supply pins, Metal5 straps over each
# SRAM
source flow/scripts/libraries.tcl
read_db $::env(LEVEL_DIR)/2_scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cells: rails on every row, joined to TopMetal1 straps and those to TopMetal2 straps. The
# TopMetal2 straps lie where the top's own run across the slice (VSS centred at 10 + 40k um and
# VDD at 30 + 40k um of the slice's height), so that the top lands on them strap on strap, and the
# slice's own GDS meets the kit's TopMetal2 density (TM2.c, at least 25%).
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 40.0 -offset 42.44 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across the Metal4 supply pins, close enough that each strip of VDD! pins
# (only 47 um tall) meets a VDD strap
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# The TopMetal2 straps against the top's: every centre on its net's 40 um grid, the full width
set block [ord::get_db_block]
set die_width [[$block getDieArea] dx]
foreach {net phase} {VSS 10.0 VDD 30.0} {
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set centre [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set off [expr {fmod($centre - $phase, 40.0)}]
      if {abs($off) > 0.001 && abs($off - 40.0) > 0.001} {
        error "TopMetal2 $net strap at $centre um is off the top's grid"
      }
      if {[$box getDX] != $die_width} {
        error "TopMetal2 $net strap at $centre um does not span the slice"
      }
      incr straps
    }
  }
  puts "TopMetal2 $net straps: $straps"
  if {$straps < 30} {
    error "TopMetal2 $net: $straps straps"
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $::env(LEVEL_DIR)/3_pdn.odb
