# Top grid: TopMetal2 straps the length of the die landing on the slices' TopMetal1 pins, TopMetal1
# straps and Metal1 rails wherever the top has rows, Metal5 straps over the tables
source flow/scripts/libraries.tcl
read_db $::env(LEVEL_DIR)/2_scan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Center strip, channels, bus strip and north band
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Slices: each carries its own TopMetal2 straps as pins, under the top's and on the same grid, with
# its own vias down to TopMetal1; the top adds none there
# Tables: Metal5 straps across the Metal4 supply pins
define_pdn_grid -name tables -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
add_pdn_stripe -grid tables -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen

# TopMetal2 over the slices
# pdngen stops the core grid's TopMetal2 straps at a block with TopMetal2 pins and drops the
# pieces in the channels and at the die's edges. Each strap row that crosses the slices is laid
# again the length of the straps below the slices, over the slices' own straps of the same net.
set block [ord::get_db_block]
set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tkp_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set low [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set high [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]
foreach net {VDD VSS} {
  set rows {}
  set west {}
  set east {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
      if {[$box yMax] <= $low} {
        lappend west [$box xMin]
        lappend east [$box xMax]
      } elseif {[$box yMin] >= $low && [$box yMax] <= $high} {
        dict set rows [list [$box yMin] [$box yMax]] $swire
        odb::dbSBox_destroy $box
      }
    }
  }
  if {![llength $west] || ![dict size $rows]} {
    error "TopMetal2 $net: no straps below the slices or none across them"
  }
  set west [tcl::mathfunc::min {*}$west]
  set east [tcl::mathfunc::max {*}$east]
  dict for {row swire} $rows {
    odb::dbSBox_create $swire $tm2 $west [lindex $row 0] $east [lindex $row 1] STRIPE
  }
  puts "TopMetal2 $net: [dict size $rows] straps across the slices"
}

# Every TopMetal2 pin shape of every slice lies under a strap of its own net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set pins 0
set edge [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tkp_slice"} continue
  # Slices stand upright or mirrored about the y axis, so a pin's height in the slice adds to the
  # slice's. The outer slices reach 0.28 um past the core, where the straps end: a strap must cover
  # the slice's width but for 1 um.
  if {[$inst getOrient] ni {R0 MY}} {
    error "[$inst getName]: orientation [$inst getOrient]"
  }
  set bbox [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $tm2} continue
        set rect [odb::new_Rect [$bbox xMin] [expr {[$bbox yMin] + [$shape yMin]}] [$bbox xMax] [expr {[$bbox yMin] + [$shape yMax]}]]
        set covered 0
        foreach strap $straps([$net getName]) {
          lassign $strap x0 y0 x1 y1
          set overlap [expr {min($x1, [$rect xMax]) - max($x0, [$rect xMin])}]
          if {$y0 <= [$rect yMin] && $y1 >= [$rect yMax] && $overlap >= [$rect dx] - $edge} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "[$inst getName]/[[$iterm getMTerm] getName]: TopMetal2 pin at y [ord::dbu_to_microns [$rect yMin]] um lies under no [$net getName] strap"
        }
        incr pins
      }
    }
  }
}
puts "TopMetal2: $pins slice pin shapes, each under a strap of its net"
if {$pins == 0} {
  error "TopMetal2: the slices have no TopMetal2 pins"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Supply taps: five on each TopMetal2 strap, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die's length
set length [ord::dbu_to_microns [[$block getDieArea] xMax]]
set taps [open $::env(LEVEL_DIR)/reports/3_pdn_taps.txt w]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] < [$box getDY]} continue
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      foreach share {0.1 0.3 0.5 0.7 0.9} {
        puts $taps [format "%s TopMetal2 %.2f %.2f" $net [expr {$share * $length}] $y]
      }
    }
  }
}
close $taps
write_db $::env(LEVEL_DIR)/3_pdn.odb
