# Check of a level's abstract against its final database: pins, antenna values and fill
read_db $::env(LEVEL_DIR)/6_final.odb
set block [ord::get_db_block]
set design $::env(DESIGN)

set handle [open $::env(LEF_FILE)]
set lines [split [read $handle] \n]
close $handle

# Pins, their antenna values and the obstruction layers of the abstract
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins {}
set pin_shapes {}
set obstruction_layers {}
set obstruction_shapes {}
set pin ""
set layer ""
set in_obstructions 0
set macro ""
foreach line $lines {
  if {[regexp {^MACRO (\S+)} $line -> macro]} continue
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin {}
  } elseif {$pin ne "" && [regexp {^\s+(ANTENNA\w+)} $line -> keyword]} {
    dict lappend pins $pin $keyword
  } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict lappend pin_shapes $pin [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    set pin ""
  } elseif {$line eq "  OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    dict incr obstruction_layers $layer 0
  } elseif {$in_obstructions && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict incr obstruction_layers $layer
    dict lappend obstruction_shapes $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  } elseif {$in_obstructions && $line eq "  END"} {
    set in_obstructions 0
  }
}
set problems {}
if {$macro ne $design} {
  lappend problems "the abstract's macro is '$macro', not $design"
}

# Cell pins with antenna values, from the LEF of every cell, SRAM and block that the level holds
set lef_files [list $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
foreach master [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
  if {[string match RM_IHPSG13_* $master]} {
    lappend lef_files $::env(SRAM_DIR)/lef/$master.lef
  } else {
    lappend lef_files $::env(BUILD)/$master/views/$master.lef
  }
}
set gate_pins {}
set diff_pins {}
foreach path $lef_files {
  set handle [open $path]
  set cell ""
  set cell_pin ""
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {[regexp {^MACRO (\S+)$} $line -> cell]} {
      set cell_pin ""
    } elseif {[regexp {^PIN (\S+)$} $line -> name]} {
      set cell_pin $cell/$name
    } elseif {$cell_pin ne "" && [string match "ANTENNAGATEAREA *" $line]} {
      dict set gate_pins $cell_pin 1
    } elseif {$cell_pin ne "" && [string match "ANTENNADIFFAREA *" $line]} {
      dict set diff_pins $cell_pin 1
    }
  }
  close $handle
}

# Every signal pin must carry the values that the cells behind it give: a gate area where the net
# reaches a cell input with one, a diffusion area where it reaches a driver or diode with one.
set signal_pins 0
set given 0
set without {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    lappend problems "pin $name of the database is not in the abstract"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set needs {}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set cell_pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[$bterm getIoType] in {INPUT INOUT} && [$iterm isInputSignal] && [dict exists $gate_pins $cell_pin]} {
        lappend needs ANTENNAGATEAREA
      }
      if {[dict exists $diff_pins $cell_pin]} {
        lappend needs ANTENNADIFFAREA
      }
    }
  }
  set values [dict get $pins $name]
  if {[llength $values]} {
    incr given
  }
  foreach keyword [lsort -unique $needs] {
    if {$keyword ni $values} {
      lappend without "$name ($keyword)"
    }
  }
}
if {[llength $without]} {
  lappend problems "[llength $without] pins lack antenna values that their nets call for: [lrange $without 0 9]"
}

# Supply pins: every strap of the pin layer that runs the level's length or height, whole, and no
# obstruction over them
set width [[$block getDieArea] dx]
set height [[$block getDieArea] dy]
set supply_lines {}
foreach net_name {VDD VSS} {
  if {![dict exists $pin_shapes $net_name]} {
    lappend problems "$net_name has no pin shape in the abstract"
    continue
  }
  set layers [lsort -unique [lmap shape [dict get $pin_shapes $net_name] {lindex $shape 0}]]
  if {[llength $layers] != 1} {
    lappend problems "$net_name pins lie on [llength $layers] layers ($layers), not on one"
    continue
  }
  set pin_layer [lindex $layers 0]
  set shapes_given [lsort -unique [lmap shape [dict get $pin_shapes $net_name] {lrange $shape 1 end}]]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $pin_layer} continue
      if {[$box getDX] >= 0.8 * $width || [$box getDY] >= 0.8 * $height} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set straps [lsort -unique $straps]
  set length_given 0
  foreach shape $shapes_given {
    lassign $shape x0 y0 x1 y1
    set length_given [expr {$length_given + max($x1 - $x0, $y1 - $y0)}]
  }
  set length_straps 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    set length_straps [expr {$length_straps + max($x1 - $x0, $y1 - $y0)}]
  }
  set missing [lmap strap $straps {expr {$strap in $shapes_given ? [continue] : $strap}}]
  set extra [lmap shape $shapes_given {expr {$shape in $straps ? [continue] : $shape}}]
  if {[llength $missing] || [llength $extra]} {
    lappend problems "$net_name: [llength $shapes_given] pin shapes on $pin_layer for [llength $straps] straps in the database, [llength $missing] straps not given whole (first [lrange $missing 0 1]), [llength $extra] shapes that are no strap"
  }
  set covered 0
  if {[dict exists $obstruction_shapes $pin_layer]} {
    foreach shape $shapes_given {
      lassign $shape x0 y0 x1 y1
      foreach rect [dict get $obstruction_shapes $pin_layer] {
        lassign $rect ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          incr covered
          break
        }
      }
    }
  }
  if {$covered} {
    lappend problems "$net_name: $covered pin shapes on $pin_layer lie under the abstract's obstruction"
  }
  foreach {figure count} [list straps_missing [expr {[llength $missing] + [llength $extra]}] pins_covered $covered] {
    lappend supply_lines "CHECK abstract_${design}_${net_name}_$figure $count 0 [expr {$count == 0 ? "PASS" : "FAIL"}]"
  }
  lappend supply_lines [format "supply %s: %d pin shapes on %s, %.2f um in all, for %d straps of %.2f um in the database" \
    $net_name [llength $shapes_given] $pin_layer [expr {double($length_given) / $dbu}] [llength $straps] [expr {double($length_straps) / $dbu}]]
}

# Fill on a layer must stand in the abstract's obstructions, as wiring or as rows of fill
set fill_layers {}
foreach fill [$block getFills] {
  dict incr fill_layers [[$fill getTechLayer] getName]
}
dict for {layer count} $fill_layers {
  if {![dict exists $obstruction_layers $layer] || [dict get $obstruction_layers $layer] == 0} {
    lappend problems "$count fill shapes on $layer, and the abstract has no obstruction on $layer"
  }
}

puts "abstract $::env(LEF_FILE) of $design"
puts "pins: [dict size $pins], signal pins $signal_pins, with antenna values $given"
puts "obstructions: [join [lmap {layer count} $obstruction_layers {string cat "$layer $count"}] {, }]"
puts "fill in the database: [join [lmap {layer count} $fill_layers {string cat "$layer $count"}] {, }]"
foreach line $supply_lines {
  puts $line
}
if {[llength $problems]} {
  foreach problem $problems {
    puts "error: $problem"
  }
  error "the abstract does not hold what the hand-off needs"
}
puts "abstract checked: every pin present, antenna values where the nets call for them, every supply strap a whole pin clear of the obstructions, fill layers obstructed"
