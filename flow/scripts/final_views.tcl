# Abstract and timing view of the final level, one corner a session
source flow/scripts/libraries.tcl
set corner $::env(CORNERS)
read_db $::env(LEVEL_DIR)/6_final.odb
read_spef $::env(LEVEL_DIR)/6_final_$corner.spef

# The view takes the clocks alone, with the tree's latency. The SDC's driving cells would count
# into every arc, and its derates would count twice at the top. scan_en stays free, so that the
# view carries its setup and hold at every SE and SCE pin for the top's shift mode; the top's
# functional mode holds it at 0.
create_clock -name clk -period 8.333 [get_ports clk]
if {[llength [get_ports -quiet link_clk]]} {
  create_clock -name link_clk -period 8.0 [get_ports link_clk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

file mkdir $::env(LEVEL_DIR)/views
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  $::env(LEVEL_DIR)/views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Supply pins
  # pdngen gives as pins only the strap pieces that it laid itself, and the top's TopMetal2 straps
  # are laid again across the slices after it. Each strap on the supply pin layer that runs the
  # level's length or height goes in whole, as one pin shape of its net, in this session only.
  set width [[$block getDieArea] dx]
  set height [[$block getDieArea] dy]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set pin_layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pin_layer [$box getTechLayer]
      }
    }
    if {$pin_layer eq ""} {
      error "abstract: $net_name has no pin shape"
    }
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $pin_layer} continue
        if {[$box getDX] >= 0.8 * $width || [$box getDY] >= 0.8 * $height} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $straps]} {
      error "abstract: $net_name has no strap across the level on [$pin_layer getName]"
    }
    set before 0
    foreach bpin [$bterm getBPins] {
      incr before [llength [$bpin getBoxes]]
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach strap [lsort -unique $straps] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $pin_layer {*}$strap
      $bpin setPlacementStatus FIRM
    }
    puts "abstract: $net_name pins [llength [lsort -unique $straps]] straps on [$pin_layer getName] whole, in place of $before pin shapes"
    dict set supply_layers [$pin_layer getName] 1
  }

  set lef_file $::env(LEVEL_DIR)/views/$::env(DESIGN).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  source flow/scripts/abstract_antenna.tcl

  # The abstract leaves metal fill out. Fill on a layer that the level has no wiring on (the
  # slice's TopMetal2) goes in as obstructions, one for each row of fill shapes, so that the level
  # above keeps its own fill and wires off it.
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

  # The obstruction of each supply pin layer covers the whole level and the pins with it. It is cut
  # back to the area outside every pin shape on that layer, so that the level above can reach them.
  set handle [open $lef_file]
  set lines [split [read $handle] \n]
  close $handle
  set pin_rects {}
  set layer ""
  set in_obstructions 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {!$in_obstructions && [dict exists $supply_layers $layer]
              && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend pin_rects $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  set output {}
  set layer ""
  set in_obstructions 0
  set cut 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $line eq "  END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obstructions && [dict exists $pin_rects $layer]
              && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      # Difference on the grid of every rectangle edge, merged into runs along x, row by row
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] ox0 oy0 ox1 oy1
      set pins [dict get $pin_rects $layer]
      set xs [list $ox0 $ox1]
      set ys [list $oy0 $oy1]
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$px1 <= $ox0 || $px0 >= $ox1 || $py1 <= $oy0 || $py0 >= $oy1} continue
        lappend xs [expr {max($px0, $ox0)}] [expr {min($px1, $ox1)}]
        lappend ys [expr {max($py0, $oy0)}] [expr {min($py1, $oy1)}]
      }
      set xs [lsort -integer -unique $xs]
      set ys [lsort -integer -unique $ys]
      set pieces {}
      foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set run_start ""
        foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
          set covered 0
          foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$px0 <= $xa && $px1 >= $xb && $py0 <= $ya && $py1 >= $yb} {
              set covered 1
              break
            }
          }
          if {!$covered && $run_start eq ""} {
            set run_start $xa
          } elseif {$covered && $run_start ne ""} {
            lappend pieces [list $run_start $ya $xa $yb]
            set run_start ""
          }
        }
        if {$run_start ne ""} {
          lappend pieces [list $run_start $ya [lindex $xs end] $yb]
        }
      }
      # Rows with the same runs are joined
      set merged {}
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        set key [list $px0 $px1 $py0]
        if {[dict exists $merged $key]} {
          set bottom [dict get $merged $key]
          dict unset merged $key
          dict set merged [list $px0 $px1 $py1] $bottom
        } else {
          dict set merged [list $px0 $px1 $py1] $py0
        }
      }
      dict for {key bottom} $merged {
        lassign $key px0 px1 py1
        lappend output [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($px0) / $dbu}] \
          [expr {double($bottom) / $dbu}] [expr {double($px1) / $dbu}] [expr {double($py1) / $dbu}]]
      }
      incr cut
      continue
    }
    lappend output $line
  }
  if {$cut != [dict size $pin_rects]} {
    error "abstract: [dict size $pin_rects] supply pin layers, $cut obstructions cut back"
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $output \n]
  close $handle
  puts "abstract: obstructions of [join [dict keys $pin_rects] {, }] cut back around [join [lmap {layer rects} $pin_rects {llength $rects}] {, }] pin shapes"
}
