# Last round on the top's rerouted database: a delay cell in front of each slice's rst_n pin, and the
# loads of the extracted wires
set ::clock_tree_built 1
source flow/scripts/open.tcl
source flow/scripts/corner_rc.tcl
source flow/scripts/slack.tcl
source flow/scripts/eco_nets.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports

# The sizing round's own extraction of this database
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_DIR)/[file rootname $::env(STAGE_INPUT)]_$corner.spef
}
report_slack routed

set before [cells_as_placed $block]
set connections [net_connections $block]
global_route -start_incremental

# The slice's timing view gives rst_n one hold constraint, 0.197 ns at the fast corner, while flat,
# with the derates on the slice's own reset and clock trees, the removal checks of slice 0's input
# lane came out 0.087 ns tighter. The top read +0.06 ns of hold at u_slice0/rst_n where flat timing
# read -0.027 ns (run R26). The repair can't aim at four pins alone, so each slice's rst_n gets a
# delay cell beside its pin, the smallest one that leaves the top 0.2 ns of hold there at the fast
# corner. The recovery side has over 3 ns at the slow corner. The new nets have no parasitics
# until they are routed, and are a few microns long.
set wanted 0.2
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc pin_hold_slack {pin_name} {
  return [get_property [get_pins $pin_name] slack_min]
}

set slices [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
foreach slice $slices {
  set pin_name $slice/rst_n
  set iterm [$block findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set start [pin_hold_slack $pin_name]

  set cell ${slice}_rst_n_hold
  set inst [odb::dbInst_create $block [$db findMaster [lindex $delay_cells 0]] $cell]
  set delayed [odb::dbNet_create $block ${slice}_rst_n_delayed]
  $iterm disconnect
  $iterm connect $delayed
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $delayed
  $inst setLocation $x [expr {$y + 4 * $dbu}]
  $inst setPlacementStatus PLACED
  foreach master [lrange $delay_cells 1 end] {
    if {[pin_hold_slack $pin_name] >= $wanted} break
    $inst swapMaster [$db findMaster $master]
  }
  puts [format "reset hold: %s %.3f ns, then %.3f ns with %s" $pin_name $start [pin_hold_slack $pin_name] \
    [[$inst getMaster] getName]]
  report_checks -path_delay min -to [get_pins $pin_name] -format end
}
report_slack delayed

# Loads on the extracted wires
# The sizing round keeps every net in place, so a net that the patch round's reroute made longer
# stays as it came out: a sg13g2_buf_1 drove 318.7 fF against its 300 fF limit at the slow corner
# (run R26). repair_design judges estimated wires and saw nothing there, so each driver that the
# extraction puts over its limit takes the next size of its own cell, and its net stays in place.
proc load_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators -max_count 100
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

for {set round 1} {$round <= 3} {incr round} {
  set pins [load_violators]
  if {![llength $pins]} break
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} continue
    foreach bigger {2 4 8 16} {
      set candidate [$db findMaster $family$bigger]
      if {$bigger > $size && $candidate ne "NULL"} {
        $inst swapMaster $candidate
        puts "loads: $pin, $master to $family$bigger"
        break
      }
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_slack loaded

legalize_changed $block $before
clear_changed_nets $block $before $connections
set_routing_layers -signal Metal2-$::env(MAX_ROUTING_LAYER) -clock Metal2-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental -congestion_report_file $reports/6_7_last_congestion.rpt

# Detailed routing follows in a session of its own, on the database as written here.
write_db $::env(LEVEL_DIR)/6_7_last_repaired.odb
