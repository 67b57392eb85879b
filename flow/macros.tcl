set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Each SRAM wrapper holds one macro, found by the wrapper's instance name.
proc sram {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 101 "expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

# SRAM COLUMNS
set gap 4.0
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# List 0 stands on the west edge, mirrored so that its pins face the logic.
set y $core_bottom
foreach wrapper {u_colloc_buf0 u_window_ref0_buf0 u_window_ref0_buf1} {
  set inst [sram $wrapper]
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  set y [expr {[[$inst getBBox] yMax] / double($dbu) + $gap}]
}

set y $core_bottom
foreach wrapper {u_colloc_buf1 u_window_ref1_buf0 u_window_ref1_buf1} {
  set inst [sram $wrapper]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
  set y [expr {[[$inst getBBox] yMax] / double($dbu) + $gap}]
}

# NORTHEAST KEEP-OUT
# The chip puts a process monitor here: no cells, no rows and no M1 to M4 shapes.
set keepout [expr {round(20.0 * $dbu)}]
set x1 [expr {[$die xMax] - $keepout}]
set y1 [expr {[$die yMax] - $keepout}]
set x2 [$die xMax]
set y2 [$die yMax]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x1 $y1 $x2 $y2
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  set sites [expr {($x1 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient $direction $sites $spacing
}
