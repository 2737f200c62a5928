# TopMetal2 strap rows across the slices' edges, on the routed database
# The grid stage lays again only the TopMetal2 rows that lie within the slices' height. The VSS row
# at 1457.56 um overlaps their north edge by 1.36 um, so pdngen stopped it at every slice and left
# it in pieces in the channels and the center strip, with four of its five supply taps on no wire
# (run R15). This stage lays each such row again the length of the die. Its overlap with a slice is
# too narrow for a via to the slice's TopMetal1 pins, so the row joins the grid through the
# channels and the center strip as before. TopMetal2 carries no signal, so no wire moves.
source flow/scripts/libraries.tcl
read_db $::env(LEVEL_DIR)/$::env(STAGE_INPUT)

set block [ord::get_db_block]
set tm2 [[[ord::get_db] getTech] findLayer TopMetal2]
set um [ord::microns_to_dbu 1.0]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tkp_slice"} {
    lappend slices $inst
  }
}
if {![llength $slices]} {
  error "no tkp_slice instance"
}
set low [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set high [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]

set relaid 0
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
      } elseif {([$box yMin] < $high && [$box yMax] > $high) || ([$box yMin] < $low && [$box yMax] > $low)} {
        dict set rows [list [$box yMin] [$box yMax]] $swire
        odb::dbSBox_destroy $box
      }
    }
  }
  set west [tcl::mathfunc::min {*}$west]
  set east [tcl::mathfunc::max {*}$east]
  dict for {row swire} $rows {
    lassign $row y0 y1
    odb::dbSBox_create $swire $tm2 $west $y0 $east $y1 STRIPE
    puts "TopMetal2 $net: row at [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] um laid again from [ord::dbu_to_microns $west] to [ord::dbu_to_microns $east] um"
    incr relaid
  }
}
puts "TopMetal2: $relaid rows across the slices' edges laid again"

# Every strap 3 um or more from the slices' fill, as in the grid stage
foreach inst $slices {
  set bbox [$inst getBBox]
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] ne $tm2} continue
    set y0 [expr {[$bbox yMin] + [$obstruction yMin]}]
    set y1 [expr {[$bbox yMin] + [$obstruction yMax]}]
    foreach net {VDD VSS} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
          if {[$box xMax] <= [$bbox xMin] || [$box xMin] >= [$bbox xMax]} continue
          if {[$box yMin] < $y1 + 3 * $um && [$box yMax] > $y0 - 3 * $um} {
            error "TopMetal2 $net strap at [ord::dbu_to_microns [$box yMin]] um lies within 3 um of the fill of [$inst getName]"
          }
        }
      }
    }
  }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $::env(LEVEL_DIR)/6_6_straps.odb
