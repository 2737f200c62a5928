# ECO round on the routed database: repair against extracted parasitics, move only what changed,
# and leave the nets whose cells or pins changed to be routed again
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/corner_rc.tcl
source flow/scripts/slack.tcl
source flow/scripts/rebuffer_chains.tcl
source flow/scripts/eco_nets.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# Parasitics of the routed wires, as in the final stage. Extraction reorders the wires that it
# reads, which the router can't read back (patch round), so it runs in a session of its own.
exec env EXTRACT_NAME=6_3_eco openroad -no_init -no_splash -exit flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_DIR)/6_3_eco_$corner.spef
}
report_slack routed

# Cells and connections as they stand
set before [cells_as_placed $block]
set connections [net_connections $block]

# Edits, with scan_en and test_mode free as in the earlier repairs. Only new and resized cells may
# move: the others are locked around legalization.
global_route -start_incremental
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
# Extracted loads came out up to 22 fF over the SDC's 300 fF and 9 fF over the likelihood table's
# 64 fF at its read data pins after the last reroute (run R10), so the loads get a margin here.
# repair_design stops (RSZ-3006) where it would put a buffer in front of a dont_touch cell's pin,
# as at the SCE pin of a clock gate on the scan enable's tree (run R15). Nets into dont_touch
# cells are held while it runs, and their slew and load are judged at sign-off.
set held_nets {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $held_nets] nets into dont_touch cells held during repair_design"
repair_design -cap_margin 15 -slew_margin 10
foreach net $held_nets {
  $net setDoNotTouch 0
}
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 100
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 2

# Scan ports in shift
# The functional constraints take the scan ports out of timing, so their hold in shift was never
# repaired (scan_out behind slice 3 at -0.21 ns, run R10). With scan_en free and the two false
# paths lifted, their hold checks are those of the shift constraints, which give the same 0 ns at
# the mean arrival.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
unset_path_exceptions -from $scan_inputs
unset_path_exceptions -to $scan_outputs
report_slack scan_ports_before_repair
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 1
report_slack scan_ports_after_repair
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
set_case_analysis 0 $held

# Spares within reach of every row
# The spare stage puts its clusters where the logic stood after the tree. Cells that the repairs
# and antenna rounds add later can land in empty stretches of the bus strip or the north band (a
# hold buffer under slice 0 stood 329.5 um from every spare in run R10). Rows are sampled every
# 40 um on every tenth row, and a sample farther than 160 um from a spare gets a cluster of four
# gates, which keeps every row within 200 um of one.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend spares [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
set step [ord::microns_to_dbu 40.0]
set reach [ord::microns_to_dbu 160.0]
set gate_kinds {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_a21oi_1}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set clusters 0
set row_index 0
foreach row [$block getRows] {
  if {[incr row_index] % 10 != 1} continue
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set inside 0
    foreach obstacle $obstacles {
      if {$x >= [$obstacle xMin] && $x <= [$obstacle xMax] && $y >= [$obstacle yMin] && $y <= [$obstacle yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} continue
    set nearest inf
    foreach point $spares {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest <= $reach} continue
    foreach kind $gate_kinds {
      set name spare_reach_${clusters}_[lsearch $gate_kinds $kind]
      set master [[ord::get_db] findMaster $kind]
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set low [odb::dbNet_create $block ${name}_low]
      [$tie findITerm L_LO] connect $low
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          [$inst findITerm [$mterm getName]] connect $low
        }
      }
    }
    lappend spares [list $x $y]
    incr clusters
  }
}
global_connect
puts "eco: $clusters spare clusters added for reach"

# Legalize, and clear the wires of what changed. Routing the whole level again took 53 of the
# round's 76 minutes (run R15) and moved paths that it did not repair (run R11).
legalize_changed $block $before
clear_changed_nets $block $before $connections
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental -congestion_report_file $reports/6_3_eco_congestion.rpt

# Detailed routing follows in a session of its own, on the database as written here.
write_db $::env(LEVEL_DIR)/6_3_eco_repaired.odb
