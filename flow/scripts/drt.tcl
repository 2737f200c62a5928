# Detailed routing, then antenna repair on the routed wires
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/markers.tcl
set reports $::env(LEVEL_DIR)/reports

set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
set route_args [list -or_seed 42 -droute_end_iter 64 -verbose 1]
if {[file exists flow/scripts/drt_$::env(DESIGN).tcl]} {
  source flow/scripts/drt_$::env(DESIGN).tcl
}
detailed_route -output_drc $reports/6_2_drt_drc.rpt -drc_report_iter_step 10 {*}$route_args

# Antennas that the router's own wiring made
# At a 10% margin the top's first round left 4 of 16 nets over the ratio, and the second round's
# reroute took 130 minutes (run R15). The first round takes the global route's 30% margin.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin [expr {10 + 20 * $round}]
  detailed_route -output_drc $reports/6_2_drt_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/6_2_drt_antennas.txt

check_markers $reports/6_2_drt_drc.rpt $::env(LEVEL_DIR)/6_2_drt_failed.odb

report_design_area
write_db $::env(LEVEL_DIR)/6_2_drt.odb
