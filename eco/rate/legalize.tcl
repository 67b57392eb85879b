read_db $::env(ECO_LEGALIZE_INPUT)
set block [ord::get_db_block]

set movable [dict create]
set handle [open $::env(ECO_LEGALIZE_CELLS)]
foreach name [split [string trim [read $handle]] \n] {
  dict set movable $name 1
}
close $handle

# Every start cell is locked, so only new cells move.
set found 0
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]]} {
    incr found
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
if {$found != [dict size $movable]} {
  error "legalize: [dict size $movable] cells to place, $found found"
}
# Every new cell keeps a free site on each side, as the flow's scan flops do, so that its pin
# access on M2 stays clear of the held wires of its neighbours. Without it the first pass of
# the ECO route left shorts on M2 at new pins.
set_placement_padding -masters SDFH* -left 1 -right 1
set_placement_padding -instances [get_cells [dict keys $movable]] -left 1 -right 1
detailed_placement
check_placement -verbose

set handle [open $::env(ECO_LEGALIZE_OUTPUT) w]
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]]} continue
  puts $handle [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $handle
