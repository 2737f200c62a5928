# Abstract and timing view of the final level, one corner a session
source flow/scripts/libraries.tcl
set corner $::env(CORNERS)
read_db $::env(LEVEL_DIR)/6_final.odb
read_spef $::env(LEVEL_DIR)/6_final_$corner.spef

# The view takes the clocks and the functional mode alone, with the tree's latency. The SDC's
# driving cells would count into every arc, and its derates would count twice at the top.
create_clock -name clk -period 8.333 [get_ports clk]
if {[llength [get_ports -quiet link_clk]]} {
  create_clock -name link_clk -period 8.0 [get_ports link_clk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

file mkdir $::env(LEVEL_DIR)/views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(LEVEL_DIR)/views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  set lef_file $::env(LEVEL_DIR)/views/$::env(DESIGN).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  source flow/scripts/abstract_antenna.tcl

  # The abstract leaves metal fill out. Fill on a layer that the level has no wiring on (the
  # slice's TopMetal2) goes in as obstructions, one for each row of fill shapes, so that the level
  # above keeps its own fill and wires off it.
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $lef_file]
  set lef [read $handle]
  close $handle
  set rows {}
  set in_abstract {}
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    if {![dict exists $in_abstract $layer]} {
      dict set in_abstract $layer [expr {[string first "LAYER $layer ;" $lef] >= 0}]
    }
    if {[dict get $in_abstract $layer]} continue
    set rect [$fill getRect]
    set key [list $layer [$rect yMin] [$rect yMax]]
    if {[dict exists $rows $key]} {
      lassign [dict get $rows $key] x0 x1
      dict set rows $key [list [expr {min($x0, [$rect xMin])}] [expr {max($x1, [$rect xMax])}]]
    } else {
      dict set rows $key [list [$rect xMin] [$rect xMax]]
    }
  }
  if {[dict size $rows]} {
    set obstructions ""
    set current ""
    foreach key [lsort -index 0 [dict keys $rows]] {
      lassign $key layer y0 y1
      lassign [dict get $rows $key] x0 x1
      if {$layer ne $current} {
        append obstructions "    LAYER $layer ;\n"
        set current $layer
      }
      append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
    set end "  END\nEND $::env(DESIGN)\n"
    set at [string last $end $lef]
    if {$at < 0 || [string first "  OBS" $lef] < 0} {
      error "abstract: no obstruction section to add the fill rows to"
    }
    set lef "[string range $lef 0 [expr {$at - 1}]]$obstructions[string range $lef $at end]"
    set handle [open $lef_file w]
    puts -nonewline $handle $lef
    close $handle
    puts "abstract: [dict size $rows] rows of fill added as obstructions"
  }
}
