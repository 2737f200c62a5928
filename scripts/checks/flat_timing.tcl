# Flat timing of tkp_top with its four slices as netlists, in one corner and mode
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
sta::set_thread_count $::env(FLAT_THREADS)

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tkp_top

# A slice that failed to link would leave its paths out without a word
foreach k {0 1 2 3} {
  if {[llength [get_cells -quiet u_slice$k/*]] == 0} {
    error "u_slice$k has no cells: the slice's netlist did not link"
  }
}

# Parasitics, the slices' under their instance paths. A SPEF of a flat layout may use | as its
# divider, since a slash can then be part of a name.
proc read_parasitics {path {instance ""}} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
  if {$instance eq ""} {
    read_spef $path
  } else {
    read_spef -path $instance $path
  }
  sta::set_path_divider /
}

if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach k {0 1 2 3} {
    read_parasitics $::env(FLAT_SLICE_SPEF) u_slice$k
  }

  # Nets without parasitics are timed with no wire at all, as where the netlist is not the one
  # that was extracted. Open outputs and nets without loads have nothing to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing 0
  set partial 0
  set reported 0
  set listed 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
      set partial [expr {$partly ne ""}]
      incr reported $count
      continue
    }
    if {![regexp {^ (\S+)$} $line -> path]} {
      continue
    }
    incr listed
    set pin [sta::find_pin $path]
    if {$pin eq "NULL" || $pin eq ""} {
      error "report_parasitic_annotation names a pin that is not found: $path"
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set loads 0
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads == 0} {
      continue
    }
    incr missing
    if {$missing <= 10} {
      puts "no parasitics on [expr {$partial ? "some loads of " : ""}]net [get_full_name $net], driven by $path"
    }
  }
  if {$listed != $reported || ![string match "*partially unannotated*" $annotation]} {
    error "report_parasitic_annotation gave $reported drivers and listed $listed; its form has changed"
  }
  set verdict [expr {$missing == 0 ? "PASS" : "FAIL"}]
  puts [format "CHECK flat_%s_%s_unannotated_nets %d 0 %s" $mode $corner $missing $verdict]
} else {
  puts "no parasitics: estimate"
}

# Constraints of the mode, with the tree propagated once it is built
set ::clock_tree_built $::env(FLAT_TREE)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

puts "\n== worst setup endpoints, $mode $corner"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
puts "\n== worst hold endpoints, $mode $corner"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
puts "\n== worst setup path, $mode $corner"
report_checks -path_delay max -sort_by_slack -digits 3
puts "\n== worst hold path, $mode $corner"
report_checks -path_delay min -sort_by_slack -digits 3

# Figures in ns; a side with no path at all counts as a miss
foreach {side way} {setup max hold min} {
  set worst [worst_slack -$way]
  set total [total_negative_slack -$way]
  if {abs($worst) > 1e20} {
    puts "CHECK flat_${mode}_${corner}_${side}_wns none >=0 FAIL"
    continue
  }
  set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
  puts [format "CHECK flat_%s_%s_%s_wns %.3f >=0 %s" $mode $corner $side $worst $verdict]
  set verdict [expr {$total >= 0.0 ? "PASS" : "FAIL"}]
  puts [format "CHECK flat_%s_%s_%s_tns %.3f >=0 %s" $mode $corner $side $total $verdict]
}
