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

# Tables: Metal5 straps across the Metal4 supply pins
define_pdn_grid -name tables -voltage_domains CORE -macro \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
add_pdn_stripe -grid tables -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid tables -layers {Metal4 Metal5}
add_pdn_connect -grid tables -layers {Metal5 TopMetal1}

pdngen

# TopMetal2 over the slices
# Each slice has TopMetal2 fill between the places of the top's straps, which its abstract gives
# as obstructions, and pdngen then stops the core grid's TopMetal2 straps at every slice and drops
# the pieces in the channels and at the die's edges. Each strap row that crosses the slices is laid
# again the length of the straps below the slices, and joined to each TopMetal1 pin strap of its
# net in every slice with the via that pdngen puts at the same crossing of a 4 um TopMetal1 strap
# and a 6 um TopMetal2 strap elsewhere. A row across a slice edge is laid again too (the VSS row
# at 1457.56 um overlaps the north edge by 1.36 um, and was left in pieces with four of its five
# taps on no wire, run R15). Its overlap is too narrow for a via to the slice's pins, so it joins
# the grid through the channels and the center strip.
set block [ord::get_db_block]
set tm1 [[[ord::get_db] getTech] findLayer TopMetal1]
set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
set um [ord::microns_to_dbu 1.0]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tkp_slice"} {
    if {[$inst getOrient] ni {R0 MY}} {
      error "[$inst getName]: orientation [$inst getOrient]"
    }
    lappend slices $inst
  }
}
set low [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set high [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]

# The TopMetal1 to TopMetal2 via of the core grid
set strap_via NULL
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
    set via [$box getBlockVia]
    if {[$via getBottomLayer] eq $tm1 && [$via getTopLayer] eq $tm2
        && [$box getDX] == 4 * $um && [$box getDY] == 6 * $um} {
      set strap_via $via
      break
    }
  }
  if {$strap_via ne "NULL"} break
}
if {$strap_via eq "NULL"} {
  error "TopMetal2: no via of the core grid between a TopMetal1 and a TopMetal2 strap"
}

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
      } elseif {[$box yMin] < $high && [$box yMax] > $low} {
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

  # Vias at each crossing with a TopMetal1 pin strap of the same net, which must cover the row
  set inside 0
  dict for {row row_swire} $rows {
    lassign $row r0 r1
    if {$r0 >= $low && $r1 <= $high} {
      incr inside
    }
  }
  set vias 0
  foreach inst $slices {
    set bbox [$inst getBBox]
    set iterm [$inst findITerm $net]
    if {$iterm eq "NULL"} {
      error "[$inst getName]: no $net pin"
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $tm1 || [$shape getDX] != 4 * $um} continue
        if {[$inst getOrient] eq "R0"} {
          set x [expr {[$bbox xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
        } else {
          set x [expr {[$bbox xMax] - ([$shape xMin] + [$shape xMax]) / 2}]
        }
        set y0 [expr {[$bbox yMin] + [$shape yMin]}]
        set y1 [expr {[$bbox yMin] + [$shape yMax]}]
        dict for {row row_swire} $rows {
          lassign $row r0 r1
          if {$r0 >= $y0 && $r1 <= $y1} {
            odb::dbSBox_create $row_swire $strap_via $x [expr {($r0 + $r1) / 2}] STRIPE
            incr vias
          }
        }
      }
    }
  }
  puts "TopMetal2 $net: [dict size $rows] straps across the slices, $inside within their height, $vias vias to their TopMetal1 pins"
  if {$vias < [llength $slices] * $inside} {
    error "TopMetal2 $net: $vias vias, fewer than one a strap and slice"
  }
}

# Every strap lies 3 um or more from the slices' TopMetal2 obstructions (their fill, TM2Fil.c)
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} {
        lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set fill_rows 0
foreach inst $slices {
  set bbox [$inst getBBox]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] ne $tm2} continue
    set y0 [expr {[$bbox yMin] + [$obstruction yMin]}]
    set y1 [expr {[$bbox yMin] + [$obstruction yMax]}]
    incr fill_rows
    foreach strap $straps {
      lassign $strap net sx0 sy0 sx1 sy1
      if {$sx1 <= [$bbox xMin] || $sx0 >= [$bbox xMax]} continue
      if {$sy0 < $y1 + 3 * $um && $sy1 > $y0 - 3 * $um} {
        error "TopMetal2 $net strap at [ord::dbu_to_microns $sy0] um lies within 3 um of the fill of [$inst getName]"
      }
    }
  }
}
if {$fill_rows == 0} {
  error "TopMetal2: the slices' abstract has no fill rows"
}
puts "TopMetal2: every strap 3 um or more from the $fill_rows rows of slice fill"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Supply taps: five on each TopMetal2 strap, at 0.1, 0.3, 0.5, 0.7 and 0.9 of the die's length.
# pdngen also leaves short TopMetal2 pieces over the slices in the north band, which get no tap.
set length [ord::dbu_to_microns [[$block getDieArea] xMax]]
set taps [open $::env(LEVEL_DIR)/reports/3_pdn_taps.txt w]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] < [$box getDY]} continue
      if {[ord::dbu_to_microns [$box xMin]] > 0.1 * $length || [ord::dbu_to_microns [$box xMax]] < 0.9 * $length} continue
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      foreach share {0.1 0.3 0.5 0.7 0.9} {
        puts $taps [format "%s TopMetal2 %.2f %.2f" $net [expr {$share * $length}] $y]
      }
    }
  }
}
close $taps
write_db $::env(LEVEL_DIR)/3_pdn.odb
