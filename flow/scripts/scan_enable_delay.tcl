# Insertion delay of scan_en at one corner, from its port to every pin that it reaches
source flow/scripts/libraries.tcl
set corner $::env(CORNERS)
read_db $::env(LEVEL_DIR)/6_final.odb
read_spef $::env(LEVEL_DIR)/6_final_$corner.spef

# A virtual clock at 0 ns launches scan_en, so each arrival is the tree's own delay, with the
# derates of the mode SDCs. The port is driven as the SDCs drive it.
create_clock -name launch -period 40.0
set_input_delay 0.0 -clock launch [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
sta::worst_slack_cmd max

# Pins reached: the scan flops' and clock gates' SCE, and the hardened blocks' scan_en
set ends {}
set spares 0
foreach pin [concat [get_pins -quiet -hierarchical */SCE] [get_pins -quiet */scan_en]] {
  set name [get_property $pin lib_pin_name]
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set time [$path arrival]
        if {$side eq "min"} {
          set early [expr {$early eq "" ? $time : min($early, $time)}]
        } else {
          set late [expr {$late eq "" ? $time : max($late, $time)}]
        }
      }
      $paths finish
    }
  }
  # Spare cells have their inputs tied
  if {$early eq "" || $late eq ""} {
    if {![string match spare* [get_full_name $pin]]} {
      error "scan_en reaches no arrival at [get_full_name $pin]"
    }
    incr spares
    continue
  }
  set kind [expr {$name eq "SCE" ? "cell SCE" : "block scan_en"}]
  dict lappend ends $kind [list $early $late [get_full_name $pin]]
}
if {![dict size $ends]} {
  error "no SCE or scan_en pin found"
}

puts "scan_en insertion delay, $::env(DESIGN), corner $corner, from [file tail $::env(LEVEL_DIR)/6_final_$corner.spef]"
puts [format "%-14s %6s %10s %10s  %s" pins count "early ns" "late ns" "latest pin"]
puts "spare cells' SCE, tied and not reached: $spares"
dict for {kind rows} $ends {
  set early [lindex [lsort -real -index 0 $rows] 0]
  set late [lindex [lsort -real -index 1 $rows] end]
  puts [format "%-14s %6d %10.3f %10.3f  %s" $kind [llength $rows] \
    [expr {[lindex $early 0] * 1e9}] [expr {[lindex $late 1] * 1e9}] [lindex $late 2]]
}
