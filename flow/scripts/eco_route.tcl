# Detailed routing of an ECO round's nets, on the wires of the rest
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/slack.tcl
source flow/scripts/extract.tcl
source flow/scripts/markers.tcl
set reports $::env(LEVEL_DIR)/reports
set stage $::env(STAGE_OUTPUT)

# Read back from the database, the clock tree's wires with their non-default rule gave 85 Metal1
# spacing markers against the rails at the first pass, where the router had laid them clean. The
# rule is taken off for this routing, so that they are held to the technology's spacing, as
# sign-off holds them, and are not routed again for it.
set rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "eco: non-default rule taken off $rules nets"

set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
set route_args [list -or_seed 42 -droute_end_iter 64 -verbose 1]
detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_args
# Up to five antenna rounds, each with a wider margin: at a fixed 10%, three rounds left one slice
# output net at 200.70 against 200 (run R12)
for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin [expr {10 * $round}]
  detailed_route -output_drc $reports/${stage}_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/${stage}_antennas.txt
check_markers $reports/${stage}_drc.rpt $::env(LEVEL_DIR)/${stage}_failed.odb
global_connect

report_design_area
write_db $::env(LEVEL_DIR)/$stage.odb

# Slack on the new wires
extract_corners $::env(LEVEL_DIR)/$stage
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_DIR)/${stage}_$corner.spef
}
report_slack rerouted
