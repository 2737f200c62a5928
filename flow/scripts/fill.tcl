# Filler cells and metal fill on the routed database
set ::clock_tree_built 1
source flow/scripts/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Plain fill cells only: decap cells placed after routing break the Metal1 spacing rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Metal fill
# The rules fill Metal1 to Metal5 in two passes: 5 x 2 um shapes in open areas, then shapes down
# to 1 x 1 um at the kit's minimum spacing between wires, where the platform's rules fit nothing.
set start [clock milliseconds]
density_fill -rules flow/fill_rules.json
puts [format "metal fill: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# density_fill marks the second pass's shapes as OPC fill, and the GDS layer map has no entry for
# that purpose, so they are written again as plain fill.
set second_pass 0
foreach fill [$block getFills] {
  if {[$fill needsOPC]} {
    set box [$fill getRect]
    set layer [$fill getTechLayer]
    odb::dbFill_destroy $fill
    odb::dbFill_create $block 0 0 $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr second_pass
  }
}

# A layer that carries neither signals nor supply wires gets none of the rules' fill: over a slice,
# TopMetal2 takes only the bands below, between the top's straps
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set wired {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    dict set wired [$layer getName] 1
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set wired [[$box getTechLayer] getName] 1
      }
    }
  }
}
set dropped 0
foreach fill [$block getFills] {
  if {![dict exists $wired [[$fill getTechLayer] getName]]} {
    odb::dbFill_destroy $fill
    incr dropped
  }
}
puts "metal fill: [llength [$block getFills]] shapes, $second_pass from the second pass, $dropped dropped on layers without wiring"

# TopMetal2 fill of the slice
# The slice has no TopMetal2 wiring (its grid ends on TopMetal1), but its own GDS must meet the
# kit's global TopMetal2 density (TM2.c, at least 25%). The top's TopMetal2 straps cross the slice
# 6 um wide at a 40 um pitch, VSS centred at 10 um and VDD at 30 um above each multiple of 40 um of
# the slice's height, and one more VSS strap reaches 1.4 um into its top edge. The fill lies in
# bands 8 um tall midway between them (16 to 24 and 36 to 44 um in each 40 um), 3 um from each
# strap (TM2Fil.c), in shapes 10 um wide 3 um apart (TM2Fil.a1 and TM2Fil.b), and 3 um inside
# the slice's edges. The top's power grid script holds its straps to these bands.
if {$::env(DESIGN) eq "tkp_slice"} {
  set tm2 [$tech findLayer TopMetal2]
  set die [$block getDieArea]
  set um [ord::microns_to_dbu 1.0]
  set x_end [expr {[$die xMax] - 3 * $um}]
  set y_end [expr {[$die yMax] - 4 * $um}]
  set tm2_fill 0
  for {set base [$die yMin]} {$base < $y_end} {incr base [expr {40 * $um}]} {
    foreach low {16 36} {
      set y0 [expr {$base + $low * $um}]
      set y1 [expr {$y0 + 8 * $um}]
      if {$y1 > $y_end} continue
      for {set x0 [expr {[$die xMin] + 3 * $um}]} {$x0 + 10 * $um <= $x_end} {incr x0 [expr {13 * $um}]} {
        odb::dbFill_create $block 0 0 $tm2 $x0 $y0 [expr {$x0 + 10 * $um}] $y1
        incr tm2_fill
      }
    }
  }
  puts "metal fill: $tm2_fill TopMetal2 shapes in bands between the top's straps"
}

# A hardened block fills its own outline, margins included, on every layer that its abstract
# obstructs, so the level above keeps its fill 1 um clear of the block there
set clearance [ord::microns_to_dbu 1.0]
set cleared 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match RM_IHPSG13* [$master getName]]} continue
  set owned {}
  foreach obstruction [$master getObstructions] {
    dict set owned [[$obstruction getTechLayer] getName] 1
  }
  set box [$inst getBBox]
  foreach fill [$block getFills] {
    if {![dict exists $owned [[$fill getTechLayer] getName]]} continue
    set rect [$fill getRect]
    if {[$rect xMin] < [$box xMax] + $clearance && [$rect xMax] > [$box xMin] - $clearance
        && [$rect yMin] < [$box yMax] + $clearance && [$rect yMax] > [$box yMin] - $clearance} {
      odb::dbFill_destroy $fill
      incr cleared
    }
  }
}
if {$cleared} {
  puts "metal fill: $cleared shapes removed from the outlines of hardened blocks"
}

# Fill per layer
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
array set fill_count {}
array set fill_area {}
foreach fill [$block getFills] {
  set name [[$fill getTechLayer] getName]
  set box [$fill getRect]
  if {![info exists fill_count($name)]} {
    set fill_count($name) 0
    set fill_area($name) 0.0
  }
  incr fill_count($name)
  set fill_area($name) [expr {$fill_area($name) + double([$box dx]) * [$box dy]}]
}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[info exists fill_count($name)]} {
    puts [format "  %-10s %8d shapes %6.1f%% of the die" $name $fill_count($name) \
      [expr {100.0 * $fill_area($name) / $die_area}]]
  }
}

write_db $::env(LEVEL_DIR)/7_1_fill.odb
