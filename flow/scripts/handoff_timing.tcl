# Hand-off timing of the final database in one mode at one corner, from the final stage's SPEF
read_db $::env(LEVEL_DIR)/6_final.odb

# Liberty of the SRAMs and hardened blocks that the database holds
set macros {}
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend macros [$master getName]
  } else {
    lappend blocks [$master getName]
  }
}
set ::env(MACROS) [lsort -unique $macros]
set ::env(BLOCKS) [lsort -unique $blocks]
source flow/scripts/libraries.tcl

set corner $::env(CORNERS)
read_spef $::env(LEVEL_DIR)/6_final_$corner.spef

# The SDC's port budgets count from the mean clock arrival of the built tree, so the parasitics go
# in first and the SDC is told that the tree is there.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SDC_OUT)]} {
  write_sdc $::env(SDC_OUT)
}

puts "== $::env(DESIGN), $::env(MODE) mode, $corner corner"
puts "netlist $::env(LEVEL_DIR)/6_final.odb"
puts "parasitics $::env(LEVEL_DIR)/6_final_$corner.spef"
puts "constraints $::env(SDC_FILE)"
puts "blocks: [expr {[llength $::env(BLOCKS)] ? $::env(BLOCKS) : "none"}], SRAMs: $::env(MACROS)"
foreach {check side} {setup max hold min} {
  puts [format "%s: worst %.3f ns, total negative %.3f ns" $check [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}

# Ten worst paths of every group together, each to its own endpoint
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 9]
  puts "\n== ten worst $check paths"
  sta::set_report_path_format end
  sta::report_path_ends $ends
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 0 0 0 1 1 1 0 0
  sta::set_report_path_digits 3
  sta::report_path_ends $ends
}
