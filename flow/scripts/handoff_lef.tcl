# Check of a level's abstract against its final database: pins, antenna values and fill
read_db $::env(LEVEL_DIR)/6_final.odb
set block [ord::get_db_block]
set design $::env(DESIGN)

set handle [open $::env(LEF_FILE)]
set lines [split [read $handle] \n]
close $handle

# Pins, their antenna values and the obstruction layers of the abstract
set pins {}
set obstruction_layers {}
set pin ""
set in_obstructions 0
set macro ""
foreach line $lines {
  if {[regexp {^MACRO (\S+)} $line -> macro]} continue
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    dict set pins $pin {}
  } elseif {$pin ne "" && [regexp {^\s+(ANTENNA\w+)} $line -> keyword]} {
    dict lappend pins $pin $keyword
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    set pin ""
  } elseif {$line eq "  OBS"} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    dict incr obstruction_layers $layer 0
  } elseif {$in_obstructions && [regexp {^\s+RECT } $line]} {
    dict incr obstruction_layers $layer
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
if {[llength $problems]} {
  foreach problem $problems {
    puts "error: $problem"
  }
  error "the abstract does not hold what the hand-off needs"
}
puts "abstract checked: every pin present, antenna values where the nets call for them, fill layers obstructed"
