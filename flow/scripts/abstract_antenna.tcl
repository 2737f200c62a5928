# Antenna values of the level's pins in its abstract
# write_abstract_lef gives the pins none, so the level above sees no gate behind an input pin and
# no driver or diode behind any pin, and its antenna check and repair pass over the wires that
# reach the level. Each signal pin gets the gate area of the cell inputs on its net inside the
# level, and the diffusion area of the drivers and diodes on that net, from the cells' own LEF.
# Sourced by final_views.tcl with lef_file set to the abstract just written.
set block [ord::get_db_block]

# The cells' antenna values. An MTerm's gate and diffusion areas come out only into a C++ vector
# passed by reference, which Tcl can't give, so each library's masters are written out as LEF by
# OpenDB and the values read back. A cell pin counts with its largest entry, of the default
# (OXIDE1) model for the gate area, as the antenna checker takes it. A hardened block below
# counts only with the values that its own abstract gives.
set gate_areas {}
set diff_areas {}
close [file tempfile cells_file .lef]
foreach lib [[ord::get_db] getLibs] {
  odb::write_lef $lib $cells_file
  set handle [open $cells_file]
  set cells [split [read $handle] "\n"]
  close $handle
  set master ""
  set pin ""
  foreach line $cells {
    set line [string trim $line]
    if {[regexp {^MACRO (\S+)$} $line -> master]} {
      set pin ""
    } elseif {[regexp {^PIN (\S+)$} $line -> name]} {
      set pin $master/$name
      set model OXIDE1
    } elseif {[regexp {^END (\S+)$} $line -> name] && $pin eq "$master/$name"} {
      set pin ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^ANTENNAMODEL (\S+) ;$} $line -> model]} {
      # the gate areas that follow belong to this model
    } elseif {[regexp {^ANTENNAGATEAREA (\S+)} $line -> area] && $model eq "OXIDE1"} {
      dict lappend gate_areas $pin $area
    } elseif {[regexp {^ANTENNADIFFAREA (\S+)} $line -> area]} {
      dict lappend diff_areas $pin $area
    }
  }
}
file delete $cells_file

# Sums over each signal pin's net. Only input and inout pins take a gate area: behind an output
# pin the driver's diffusion protects the gates on the net. An input pin with no gate inside
# (unconnected, or wired only to cells whose LEF gives no gate area) is left without one, as a
# zero would tell the checker above no more than no value does, and is named in the log.
set values {}
set gate_pins 0
set diff_pins 0
set largest {0.0 -}
set no_gate {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[$iterm getIoType] in {INPUT INOUT} && [dict exists $gate_areas $pin]} {
        set gate [expr {$gate + [tcl::mathfunc::max {*}[dict get $gate_areas $pin]]}]
      }
      if {[dict exists $diff_areas $pin]} {
        set diff [expr {$diff + [tcl::mathfunc::max {*}[dict get $diff_areas $pin]]}]
      }
    }
  }
  set lines {}
  if {[$bterm getIoType] in {INPUT INOUT}} {
    if {$gate > 0} {
      lappend lines "    ANTENNAGATEAREA [regsub {(\.\d{3}\d*?)0+$} [format %.6f $gate] {\1}] ;"
      incr gate_pins
      if {$gate > [lindex $largest 0]} {
        set largest [list $gate [$bterm getName]]
      }
    } else {
      lappend no_gate [$bterm getName]
    }
  }
  if {$diff > 0} {
    lappend lines "    ANTENNADIFFAREA [regsub {(\.\d{3}\d*?)0+$} [format %.6f $diff] {\1}] ;"
    incr diff_pins
  }
  dict set values [$bterm getName] $lines
}

# The values go into each PIN after its DIRECTION and USE, before its first PORT. The LEF and the
# block must hold the same pins, and no pin may have antenna values already.
set handle [open $lef_file]
set lef [split [read $handle] "\n"]
close $handle
set edited {}
set lef_pins {}
set pin ""
foreach line $lef {
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    lappend lef_pins $pin
  } elseif {$pin ne "" && [string match "    ANTENNA*" $line]} {
    error "abstract antenna: pin $pin already has antenna values in $lef_file"
  } elseif {$pin ne "" && $line eq "    PORT"} {
    if {[dict exists $values $pin]} {
      lappend edited {*}[dict get $values $pin]
    }
    set pin ""
  } elseif {$pin ne "" && $line eq "  END $pin"} {
    error "abstract antenna: pin $pin has no PORT in $lef_file"
  }
  lappend edited $line
}
set block_pins {}
foreach bterm [$block getBTerms] {
  lappend block_pins [$bterm getName]
}
set missing {}
foreach name $block_pins {
  if {$name ni $lef_pins} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "abstract antenna: [llength $missing] pins of the block are not in $lef_file: [lrange $missing 0 9]"
}
set extra {}
foreach name $lef_pins {
  if {$name ni $block_pins} {
    lappend extra $name
  }
}
if {[llength $extra] || [llength $lef_pins] != [llength $block_pins]} {
  error "abstract antenna: $lef_file has [llength $lef_pins] pins, the block [llength $block_pins]; not in the block: [lrange $extra 0 9]"
}
set handle [open $lef_file w]
puts -nonewline $handle [join $edited "\n"]
close $handle

if {[llength $no_gate]} {
  puts "abstract antenna: input pins without a gate inside, given no gate area: $no_gate"
}
puts [format "abstract antenna: %d pins given gate area, %d pins given diff area, largest gate area %.4f um2 (%s)" \
  $gate_pins $diff_pins {*}$largest]
