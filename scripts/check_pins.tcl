set input $::env(PINS_INPUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# PIN SHAPES
# Each pin maps to its direction and its shapes, {layer xmin ymin xmax ymax} in database
# units. The outline of an abstract starts at its origin.
set pins {}
if {[string match *.odb $input]} {
  read_db $input
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [list [$bterm getIoType] $shapes]
  }
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $input
  set master [[ord::get_db] findMaster dmr]
  if {$master eq "NULL"} {
    puts "check_pins: no macro dmr in $input"
    puts "check_pins: FAIL"
    exit 1
  }
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$mterm getName] [list [$mterm getIoType] $shapes]
  }
}
lassign $outline left bottom right top
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PAIRS
set pairs 0
set faults 0
foreach name [lsort [dict keys $pins]] {
  if {![regexp {^(west|east)_(.*)$} $name -> side suffix]} continue
  lassign [dict get $pins $name] direction shapes
  set twin [expr {$side eq "west" ? "east_$suffix" : "west_$suffix"}]
  if {![dict exists $pins $twin]} {
    puts "$name: no $twin"
    incr faults
    continue
  }
  if {$side eq "east"} continue

  lassign [dict get $pins $twin] twin_direction twin_shapes
  if {$direction ne "INPUT" || $twin_direction ne "OUTPUT"} {
    puts "$name is $direction and $twin is $twin_direction"
    incr faults
    continue
  }
  if {[llength $shapes] != 1 || [llength $twin_shapes] != 1} {
    puts "$name has [llength $shapes] shapes and $twin [llength $twin_shapes]"
    incr faults
    continue
  }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  lassign [lindex $twin_shapes 0] twin_layer twin_x0 twin_y0 twin_x1 twin_y1
  set problems {}
  if {$x0 != $left} { lappend problems "$name is off the west edge" }
  if {$twin_x1 != $right} { lappend problems "$twin is off the east edge" }
  if {$layer ne $twin_layer} { lappend problems "$name is on $layer and $twin on $twin_layer" }
  if {$y0 != $twin_y0 || $y1 != $twin_y1} {
    lappend problems [format "%s spans %.3f to %.3f um and %s %.3f to %.3f um" $name \
      [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] $twin [expr {$twin_y0 / double($dbu)}] [expr {$twin_y1 / double($dbu)}]]
  }
  if {$x1 - $x0 != $twin_x1 - $twin_x0} { lappend problems "$name and $twin differ in depth" }
  if {[llength $problems]} {
    puts [join $problems \n]
    incr faults
  } else {
    incr pairs
  }
}

puts "CHECK pin_pairs_matched $pairs"
puts "CHECK pin_pair_faults $faults"
if {$faults || $pairs == 0} {
  puts "check_pins: FAIL"
  exit 1
}
puts "check_pins: PASS"
