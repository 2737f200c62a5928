# SPICE netlist of a level for LVS, with the subcircuits of its hardened blocks and SRAMs
read_db $::env(LEVEL_DIR)/6_final.odb
set block [ord::get_db_block]

set macros {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match RM_IHPSG13_* [$master getName]]} {
    lappend macros [$master getName]
  } else {
    lappend blocks [$master getName]
  }
}
set macros [lsort -unique $macros]
set blocks [lsort -unique $blocks]

# A hardened block's pin order comes from its own CDL, the one written for its LVS
set masters [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl]
foreach macro $macros {
  lappend masters $::env(SRAM_DIR)/cdl/$macro.cdl
}
foreach name $blocks {
  set path $::env(BUILD)/$name/6_final.cdl
  if {![file exists $path]} {
    error "no CDL of block $name: $path"
  }
  lappend masters $path
}
set netlist $::env(CDL_FILE)
write_cdl -include_fillers -masters $masters $netlist

proc subcircuits {text} {
  set found {}
  set name ""
  foreach line [split $text \n] {
    if {[regexp -nocase {^\.subckt\s+(\S+)} $line -> name]} {
      set body {}
    }
    if {$name ne ""} {
      lappend body $line
      if {[regexp -nocase {^\.ends} $line]} {
        dict set found $name [join $body \n]
        set name ""
      }
    }
  }
  return $found
}

set handle [open $netlist]
set defined [dict keys [subcircuits [read $handle]]]
close $handle

# Each block's subcircuits go in whole, with the SRAM black boxes that its CDL carries. An SRAM
# that both levels hold is defined once.
set out [open $netlist a]
foreach name $blocks {
  set handle [open $::env(BUILD)/$name/6_final.cdl]
  dict for {subckt body} [subcircuits [read $handle]] {
    if {$subckt in $defined} continue
    puts $out "\n$body"
    lappend defined $subckt
  }
  close $handle
}

# SRAMs as black boxes
# LVS compares only the pins of the kit's SRAMs, so each gets a subcircuit with its ports from the
# kit's netlist and nothing inside.
foreach macro $macros {
  if {$macro in $defined} continue
  set kit [open $::env(SRAM_DIR)/cdl/$macro.cdl]
  foreach line [split [read $kit] \n] {
    if {[string match -nocase ".subckt $macro *" $line]} {
      puts $out "\n$line\n.ENDS"
      lappend defined $macro
    }
  }
  close $kit
}
close $out

foreach name [concat $blocks $macros] {
  if {$name ni $defined} {
    error "no subcircuit of $name in $netlist"
  }
}
puts "subcircuits: $defined"
