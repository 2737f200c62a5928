# Decap, antenna cells at the SRAMs' pins, global routing and antenna repair
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/corner_rc.tcl
source flow/scripts/slack.tcl
source flow/scripts/rebuffer_chains.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Decap
# insert_decap places the cells where the static drop is highest. We ask for 5.5% of the cell area;
# each cell's capacitance is given as its area, so the target is an area in um2.
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set decaps {}
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  lappend decaps $name [master_area [[ord::get_db] findMaster $name]]
}
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap [expr {0.055 * $cell_area}] -cells $decaps -net VDD
global_connect

set decap_area 0.0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap* [[$inst getMaster] getName]]} {
    set decap_area [expr {$decap_area + [master_area [$inst getMaster]]}]
  }
}
puts [format "decap: %.0f um2, %.2f%% of %.0f um2 of cells" $decap_area [expr {100.0 * $decap_area / $cell_area}] $cell_area]
if {$decap_area < 0.05 * $cell_area} {
  error "decap below 5% of the cell area"
}

# Antenna cells at the SRAMs
# The router counts a wire's area up to the SRAM's pin and leaves out the pin's own metal, which
# the kit's deck adds: the event buffer's address pin A_ADDR[4] read 160.9 at routing and 235.5
# against 220 with the strict deck (run R10). Each SRAM input that a cell drives gets a diode
# beside its pin, on the macro's edge that holds the pin; inputs held by tie cells carry no long
# wire. The top's likelihood table faces its pins north, and diodes put under its south edge
# drew 150 um detours into its inputs: A_DIN[13] broke the slew limit and the strict deck read
# 248 at A_ADDR[2] (run R18).
proc driven_by_logic {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && ![string match sg13g2_tie* [$master getName]]}]
  }
  return 0
}
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    if {![driven_by_logic $net]} continue
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    if {[$box yMin] + [$box yMax] > [$macro_box yMin] + [$macro_box yMax]} {
      set y [$macro_box yMax]
    } else {
      set y [expr {[$macro_box yMin] - [$diode getHeight]}]
    }
    set cell [odb::dbInst_create $block $diode antenna_[incr diodes]]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }
}
puts "antenna cells at the SRAMs: $diodes"
if {$diodes} {
  global_connect
  detailed_placement
  check_placement -verbose
}

# Global routing
# Tracks lie on the cells' grid (floorplan). Reduced capacity on the lower layers keeps the detailed
# router out of crowded Metal2 and Metal3 (GRT_ADJUSTMENTS, by level).
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
if {[file exists flow/scripts/grt_$::env(DESIGN).tcl]} {
  source flow/scripts/grt_$::env(DESIGN).tcl
}
global_route -congestion_iterations 50 -congestion_report_file $::env(LEVEL_DIR)/reports/6_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack 6_1_grt_before_repair

# Repair with the global routes' parasitics, scan_en and test_mode free as after the tree; the
# moved cells' nets are routed again
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 200
remove_rebuffer_chains
# Fast-corner hold at the SRAM address pins read 0.064 ns worse after extraction than here (run R4)
repair_timing -hold -hold_margin 0.10 -max_buffer_percent 5
set_case_analysis 0 $held
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/reports/6_1_grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_slack 6_1_grt_after_repair

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(LEVEL_DIR)/reports/6_1_grt_antennas.txt

estimate_parasitics -global_routing
report_slack 6_1_grt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area
write_db $::env(LEVEL_DIR)/6_1_grt.odb
