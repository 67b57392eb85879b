set output $::env(VIEWS_OUTPUT)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# NORTHEAST KEEP-OUT
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepout] != 1} {
  puts "error: [llength $keepout] hard placement blockages at the northeast corner, expected one"
  exit 1
}
lassign [lindex $keepout 0] x1 y1 x2 y2
set open_layers [lmap level {1 2 3 4} { [$tech findRoutingLayer $level] getName }]
puts [format "keep-out %.3f %.3f %.3f %.3f, open on %s" \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $open_layers]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $output.full
set stream [open $output.full]
set lines [split [read $stream] \n]
close $stream
file delete $output.full

# OPEN THE KEEP-OUT
# The abstract covers every used layer over the whole outline. On M1 to M4 each covering
# rectangle is cut into the parts around the keep-out, where the chip routes its monitor.
proc micron {value} {
  return [expr {$value / double($::dbu)}]
}

set stream [open $output w]
set obstruction 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
  if {[regexp {^\s*END\s*$} $line]} { set obstruction 0 }
  regexp {^\s*LAYER (\S+) ;} $line -> layer
  if {$obstruction && $layer in $open_layers && [regexp {^\s*POLYGON} $line]} {
    puts "error: a polygon on $layer, which this script does not cut"
    exit 1
  }
  if {!$obstruction || $layer ni $open_layers || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent a b c d]} {
    puts $stream $line
    continue
  }
  lassign [lmap value [list $a $b $c $d] { expr {round($value * $dbu)} }] a b c d
  if {$a >= $x2 || $c <= $x1 || $b >= $y2 || $d <= $y1} {
    puts $stream $line
    continue
  }
  set pieces {}
  if {$a < $x1} { lappend pieces [list $a $b $x1 $d] }
  if {$c > $x2} { lappend pieces [list $x2 $b $c $d] }
  if {$b < $y1} { lappend pieces [list [expr {max($a, $x1)}] $b [expr {min($c, $x2)}] $y1] }
  if {$d > $y2} { lappend pieces [list [expr {max($a, $x1)}] $y2 [expr {min($c, $x2)}] $d] }
  foreach piece $pieces {
    puts $stream "${indent}RECT  [join [lmap value $piece { micron $value }]] ;"
  }
}
close $stream
