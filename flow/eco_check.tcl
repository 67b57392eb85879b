read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(DMR_ROOT)/flow/eco_wires.tcl

# OWN METAL
# The checker reports spacing and end-of-line markers between two shapes of one net where
# a third shape of the net fills the gap. In the six tiles that the first pass of the base's
# first ECO round checked, every one of the 381 markers of a single net lay within that
# net's own metal on its layer, and the routed base had most of them. Such a marker gets
# the line "inside own metal", and the driver counts it without acting on it.
set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}

proc own_metal {sources layer box} {
  if {[llength $sources] != 1 || ![regexp {^net:(.+)$} [lindex $sources 0] -> name]} {
    return 0
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO check: no net $name in the database"
  }
  return [covered $box [layer_boxes $net $layer]]
}

# BOXES
# The checker keeps the design that it read for every box, and its memory grows with the
# box (about 41 GB over the whole die), so the driver keeps the boxes small. Each box's
# markers follow a line that names the box.
set handle [open $::env(ECO_CHECK_BOXES)]
set boxes [split [string trim [read $handle]] \n]
close $handle
set output [open $::env(ECO_CHECK_REPORT) w]
set index 0
set inside 0
foreach box $boxes {
  set report $::env(ECO_CHECK_REPORT).$index
  file delete $report
  drt::check_drc -box $box -output_file $report
  puts $output "box $box"
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    file delete $report
    set count [regexp -all {violation type} $text]
    set markers [regexp -all -inline $pattern $text]
    if {[llength $markers] != 8 * $count} {
      error "ECO check: read [expr {[llength $markers] / 8}] of $count markers in box $box"
    }
    foreach {- type sources left bottom right top layer} $markers {
      puts $output "violation type: $type\n\tsrcs:$sources\n\tbbox = ($left, $bottom) - ($right, $top) on Layer $layer"
      set area {}
      foreach value [list $left $bottom $right $top] {
        lappend area [expr {round($value * $dbu)}]
      }
      if {[own_metal [regexp -all -inline {\S+} $sources] $layer $area]} {
        puts $output "\tinside own metal"
        incr inside
      }
    }
  }
  incr index
}
puts $output "checked boxes $index"
close $output

set handle [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+) kB} [read $handle] -> peak
close $handle
utl::info FLW 169 [format "ECO check of %s: %d boxes, %d markers inside their own metal, peak memory %.1f GB" \
  $::env(ECO_CHECK_ODB) $index $inside [expr {$peak / 1e6}]]
