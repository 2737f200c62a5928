# Slice grid: Metal1 rails, TopMetal1 straps as supply pins, Metal5 straps over each SRAM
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

# Cells: rails on every row, joined to the TopMetal1 straps that the top lands on
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across the Metal4 supply pins, close enough that each strip of VDD! pins
# (only 47 um tall) meets a VDD strap
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $::env(LEVEL_DIR)/3_pdn.odb
