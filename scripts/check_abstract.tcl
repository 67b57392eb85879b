read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# NORTHEAST KEEP-OUT
# The hard placement blockage in the die's corner, moved to the abstract's origin
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend keepout [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  }
}
if {[llength $keepout] != 1} {
  puts "FAIL: [llength $keepout] hard placement blockages at the northeast corner, expected one"
  exit 1
}
lassign [lindex $keepout 0] x1 y1 x2 y2

# ABSTRACT
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster dmr]
if {$master eq "NULL"} {
  puts "FAIL: $::env(ABSTRACT_LEF) has no macro dmr"
  exit 1
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "the macro is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}

# M1 TO M4
# No obstruction may reach into the keep-out, and the rest of the outline stays covered.
set expected [expr {double([$die dx]) * [$die dy] - double($x2 - $x1) * ($y2 - $y1)}]
foreach level {1 2 3 4} {
  set layer [[$tech findRoutingLayer $level] getName]
  set covered 0.0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} continue
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      fail "$layer obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] enters the keep-out"
    }
    set covered [expr {$covered + double([$box getDX]) * [$box getDY]}]
  }
  puts [format "CHECK abstract_%s_covered_pct %.2f" $layer [expr {100.0 * $covered / $expected}]]
  if {$covered < $expected} {
    fail "$layer obstructions leave part of the outline outside the keep-out open"
  }
}

puts "CHECK abstract_faults $failures"
if {$failures} {
  puts "check_abstract: FAIL"
  exit 1
}
puts "check_abstract: PASS"
