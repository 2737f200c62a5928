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
