source [file dirname [info script]]/corner_libs.tcl

set constraints $::env(VIEWS_SDC)
if {![file readable $constraints]} {
  puts "error: no constraints at $constraints"
  exit 1
}

# The port budgets take their reference pin from the built tree, so the constraints are
# read after the parasitics, with the tree declared built.
read_db $::env(VIEWS_DB)
read_corner_libs SS
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $constraints

# FLAT COPY
# write_sdc drops the SRAMs' derates, so the committed files are copied instead, with
# the sourced ones inlined and each reference pin written out. The sign-off helper that
# chose the pins is left behind, so no line may still call it.
proc expand {path} {
  set lines {}
  set stream [open $path]
  foreach line [split [string trimright [read $stream]] \n] {
    if {[regexp {^source (\S+)} $line -> sourced]} {
      if {$sourced ne "/opt/signoff/sdc.tcl"} { lappend lines {*}[expand $sourced] }
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line -> name clock]} {
      set chosen [array names ::clock_arrival::chosen $clock,*]
      if {[llength $chosen] != 1} {
        puts "error: [llength $chosen] reference pins for $clock"
        exit 1
      }
      set pin [string range [lindex $chosen 0] [string length $clock,] end]
      lappend lines "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } elseif {[string match *at_mean_arrival* $line]} {
      puts "error: $path: unexpected use of at_mean_arrival: $line"
      exit 1
    } else {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

set lines [expand $constraints]
set stream [open $::env(VIEWS_OUTPUT) w]
puts $stream [join $lines \n]
puts $stream "\n# CLOCK TREE\nset_propagated_clock \[all_clocks\]"
close $stream
