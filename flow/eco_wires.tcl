# Every shape of a wire, as {via x y} or {layer xMin yMin xMax yMax}. Patches are stored as
# four offsets from the current point.
proc wire_shapes {wire} {
  set decoder [odb::dbWireDecoder]
  set shapes {}
  $decoder begin $wire
  set on_point 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set on_point 0
        continue
      } \
      $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set on_point 1
        continue
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {!$on_point} {
          set on_point 1
          continue
        }
      } \
      $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lassign [$decoder getPoint] x y
        set offsets {}
        for {set i 0} {$i < 4} {incr i} {
          lappend offsets [$wire getData [expr {$index + $i}]]
        }
        lassign $offsets left bottom right top
        lappend shapes [list [$decoder getLayer] [expr {$x + $left}] [expr {$y + $bottom}] \
          [expr {$x + $right}] [expr {$y + $top}]]
        continue
      } \
      $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
      } \
      default continue
    set shape [$wire getShape [$decoder getJunctionId]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list $via {*}[$shape getViaXY]]
    } else {
      set box [$shape getBox]
      lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    rename $shape ""
  }
  rename $decoder ""
  return $shapes
}

# Box and layer names of a shape from wire_shapes. A via has the layers of its boxes.
proc shape_extent {shape} {
  if {[llength $shape] == 5} {
    return [list {*}[lrange $shape 1 4] [[lindex $shape 0] getName]]
  }
  lassign $shape via x y
  if {![info exists ::via_layers($via)]} {
    set names {}
    foreach box [$via getBoxes] {
      lappend names [[$box getTechLayer] getName]
    }
    set box [$via getBBox]
    set ::via_layers($via) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique $names]]
  }
  lassign $::via_layers($via) left bottom right top names
  return [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}] $names]
}

# Boxes of a net's wires and vias on one layer.
proc layer_boxes {net layer} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  foreach shape [wire_shapes [$net getWire]] {
    if {[llength $shape] == 5} {
      if {[[lindex $shape 0] getName] eq $layer} {
        lappend boxes [lrange $shape 1 4]
      }
      continue
    }
    lassign $shape via x y
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

# Whether every point of a box, on the database grid, lies in one of the boxes given. Boxes
# of more than 4096 points count as not covered.
proc covered {box boxes} {
  lassign $box left bottom right top
  if {($right - $left + 1) * ($top - $bottom + 1) > 4096} {
    return 0
  }
  for {set x $left} {$x <= $right} {incr x} {
    for {set y $bottom} {$y <= $top} {incr y} {
      set inside 0
      foreach other $boxes {
        lassign $other other_left other_bottom other_right other_top
        if {$x >= $other_left && $x <= $other_right && $y >= $other_bottom && $y <= $other_top} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}
