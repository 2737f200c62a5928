# Clock tree, then setup and hold repair against the tree's arrivals at both corners
source flow/scripts/open.tcl
source flow/scripts/corner_rc.tcl
source flow/scripts/slack.tcl
source flow/scripts/rebuffer_chains.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_slack 4_place

# Tree
# The kit's fanout limit of 8 holds on clock nets too: leaves take eight sinks at most, and the
# trunk gets a buffer every 200 um. The macros' own insertion delay (a slice's Liberty view) counts.
repair_clock_inverters
set after_tree {}
if {[file exists flow/scripts/cts_$::env(DESIGN).tcl]} {
  source flow/scripts/cts_$::env(DESIGN).tcl
}
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# A small tree can come out as one root buffer with up to 16 leaf buffers. Such a net's loads are
# split by position behind new buffers of eight loads at most, which adds one level evenly to its
# sinks.
set split 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set wide {}
  set drivers [get_pins -quiet -of_objects [get_cells -quiet {clkbuf* delaybuf*}] -filter "direction == output"]
  set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *gcp*" *] -filter "direction == output"]
  foreach driver [concat $drivers $gates] {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
      lappend loads [list [[[sta::sta_to_db_pin $pin] getInst] getLocation] $pin]
    }
    if {[llength $loads] > 8} {
      lappend wide [list [get_nets -of_objects $driver] [lsort -integer -index {0 0} $loads]]
    }
  }
  if {![llength $wide]} break
  foreach entry $wide {
    lassign $entry net loads
    set size [expr {int(ceil([llength $loads] / ceil([llength $loads] / 8.0)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins {}
      foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
        lappend pins [lindex $load 1]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $pins -buffer_name clkbuf_split_[incr split]
    }
  }
  puts "clock nets split in pass $pass: [llength $wide]"
}
eval $after_tree
detailed_placement

# Port budgets count from the tree's mean arrival once it is built, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_slack tree
report_clock_skew

# Repair
# The SDC holds scan_en and test_mode at 0. We free them while repairing, so that repair_design
# buffers their nets too (it leaves constant nets alone, and scan_en drives every flop) and timing
# repair sees the shift paths and the reset bypass of test mode.
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 200
remove_rebuffer_chains
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
set_case_analysis 0 $held
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_slack 5_1_cts
report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_design_area
write_db $::env(LEVEL_DIR)/5_1_cts.odb
