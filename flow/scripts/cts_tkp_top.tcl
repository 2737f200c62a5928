# Wire capacitance as extracted
# On the routed top of run R10 the extracted wire capacitance of the group finder's fanout nets was
# 1.08 to 1.30 times the platform's estimate, and those paths lost 0.85 ns between global routing
# and extraction. The estimates of this stage carry 25% more capacitance, on top of the corners'
# spread.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line - layer ohms farads]} {
    foreach corner $::env(CORNERS) {
      set_layer_rc -corner $corner -layer $layer -resistance $ohms -capacitance [expr {$farads * [dict get $scales $corner] * 1.25}]
    }
  } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line - kind ohms farads]} {
    foreach corner $::env(CORNERS) {
      set_wire_rc -corner $corner $kind -resistance $ohms -capacitance [expr {$farads * [dict get $scales $corner] * 1.25}]
    }
  }
}
close $rc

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
  # Each register takes its clock through a buffer of its own beside it. Hung straight on the
  # branch, two of them saw 200 ps of clock slew at the typical corner against 150 ps, at the far
  # end of the branch's wire in the bus strip (run R10). All four get one, so that their depth stays
  # equal.
  set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
  foreach pair $slice_registers {
    lassign $pair register slice
    set branch [[$slice findITerm clk] getNet]
    set index [string index [$slice getName] end]
    set buffer [odb::dbInst_create $block $clock_buffer reset_clock_buffer_$index]
    set local [odb::dbNet_create $block reset_clock_$index]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $local
    [$register findITerm CLK] connect $local
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    puts "[$register getName] clocked from [$branch getName], the branch of [$slice getName], through [$buffer getName]"
  }
  global_connect

  # Timing repair cloned the collector's clock gate after the tree in run R9, leaving the clone's
  # half of the gated branch without a tree. The gates keep their place in the tree.
  set_dont_touch [get_cells -filter "ref_name =~ sg13g2_slgcp*" *]
}
