# Detailed routing of the layer mask's nets on the released wiring
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/markers.tcl
set reports $::env(LEVEL_DIR)/reports

set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
set route_args [list -or_seed 42 -droute_end_iter 64 -verbose 1]
detailed_route -output_drc $reports/eco_2_route_drc.rpt {*}$route_args

# Antennas are mended by jumpers to a higher layer alone: every free site holds a filler, so a
# diode would move or replace cells of the base layers
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
  repair_antennas -jumper_only -ratio_margin [expr {10 * $round}]
  detailed_route -output_drc $reports/eco_2_route_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/eco_2_route_antennas.txt

set markers 0
if {[file exists $reports/eco_2_route_drc.rpt]} {
  set file [open $reports/eco_2_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "detailed routing: $markers violations"
if {$markers > 0} {
  write_db $::env(LEVEL_DIR)/eco_2_route_failed.odb
  error "the change's routing left $markers violations; see $reports/eco_2_route_drc.rpt"
}
global_connect
write_db $::env(LEVEL_DIR)/6_2_route.odb
