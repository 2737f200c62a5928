# Slice reset registers off the register tree
# Each slice's reset distribution register stands in the bus strip under its slice, up to 3.6 mm
# from the center strip. On the register tree these four stretch it across the die, and the tree
# builder then delays every register to match them (3.5 to 4.9 ns of insertion in run R8). They are
# taken off before the tree and clocked from the branch that feeds their own slice, so that each
# launches its slice's reset with the slice's own clock.
set block [ord::get_db_block]
set slice_registers {}
foreach register [$block getInsts] {
  if {![regexp {^u_reset_distribution\.g_distribution\\\[([0-3])\\\]\.stage} [$register getName] - index]} continue
  if {![string match sg13g2_*df* [[$register getMaster] getName]]} continue
  lappend slice_registers [list $register [$block findInst u_slice$index]]
  [$register findITerm CLK] disconnect
}
if {[llength $slice_registers] != 4} {
  error "expected a reset distribution register for each of the four slices, found [llength $slice_registers]"
}

set after_tree {
  foreach pair $slice_registers {
    lassign $pair register slice
    set branch [[$slice findITerm clk] getNet]
    [$register findITerm CLK] connect $branch
    puts "[$register getName] clocked from [$branch getName], the branch of [$slice getName]"
  }

  # Timing repair cloned the collector's clock gate after the tree in run R9, leaving the clone's
  # half of the gated branch without a tree. The gates keep their place in the tree.
  set_dont_touch [get_cells -filter "ref_name =~ sg13g2_slgcp*" *]
}
