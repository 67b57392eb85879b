set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length 0.5

# Pins go on tracks clear of the supply straps of their layer, so they are placed
# once the grid exists. Returns the free track centres in microns.
proc free_tracks {layer_name axis} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set clearance [expr {[$layer getSpacing [expr {[$layer getWidth] * 4}] 0] + [$layer getWidth] / 2}]
  set blocked {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$axis eq "y"} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set clear 1
    foreach span $blocked {
      if {$track > [lindex $span 0] && $track < [lindex $span 1]} { set clear 0; break }
    }
    if {$clear} { lappend free [expr {$track / double([$block getDbUnitsPerMicron])}] }
  }
  return $free
}

proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}*" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 121 "no macro under $wrapper"
}

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# BUS PINS
# West inputs and east outputs share one list of offsets, so abutted instances meet
# pin to pin. The band sits on the window SRAMs, which take most of the fill words,
# and stays below the top 20 um.
set buses [concat west_command_valid [bits west_command_data 32] \
  west_fill_valid [bits west_fill_instance 3] [bits west_fill_target 3] \
  [bits west_fill_address 8] [bits west_fill_data 128]]

set bus_pitch 0.128
set top [expr {[$die yMax] / double($dbu) - 20.0 - 1.0}]
set offsets {}
foreach y [free_tracks M6 y] {
  if {$y > $top} break
  if {![llength $offsets] || $y >= [lindex $offsets end] + $bus_pitch - 0.001} {
    lappend offsets $y
  }
}
if {[llength $offsets] < [llength $buses]} {
  utl::error FLW 122 "[llength $offsets] free M6 tracks for [llength $buses] bus pins"
}

set lower [[macro_box u_window_ref0_buf0] yMin]
set upper [[macro_box u_window_ref0_buf1] yMax]
set centre [expr {($lower + $upper) / 2.0 / $dbu}]
set count [llength $buses]
set first 0
set best 1e9
for {set i 0} {$i + $count <= [llength $offsets]} {incr i} {
  set middle [expr {([lindex $offsets $i] + [lindex $offsets [expr {$i + $count - 1}]]) / 2.0}]
  if {abs($middle - $centre) < $best} {
    set best [expr {abs($middle - $centre)}]
    set first $i
  }
}

set m6_width [expr {[[$tech findLayer M6] getWidth] / double($dbu)}]
set west_x [expr {$pin_length / 2.0}]
set east_x [expr {[$die xMax] / double($dbu) - $pin_length / 2.0}]
foreach west $buses y [lrange $offsets $first [expr {$first + $count - 1}]] {
  regsub {^west_} $west east_ east
  place_pin -pin_name $west -layer M6 -location [list $west_x $y] -pin_size [list $pin_length $m6_width]
  place_pin -pin_name $east -layer M6 -location [list $east_x $y] -pin_size [list $pin_length $m6_width]
}

# SOUTH PINS
# Clock at the centre; the result stream and its controls to the west of it, scan
# outputs to the east, all between the collocated SRAMs.
set m5_width [expr {[[$tech findLayer M5] getWidth] / double($dbu)}]
set tracks [free_tracks M5 x]

set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set clock_x [lindex $tracks 0]
foreach x $tracks {
  if {abs($x - $middle) < abs($clock_x - $middle)} { set clock_x $x }
}
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr {$pin_length / 2.0}]] -pin_size [list $m5_width $pin_length]

# Walks the free tracks away from the clock: a group gap before each group, then the pin pitch.
proc place_south {groups direction x tracks} {
  set pitch 0.48
  set gap 2.0
  set length 0.5
  set width [expr {[[[ord::get_db_tech] findLayer M5] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set order [expr {$direction > 0 ? "-increasing" : "-decreasing"}]
  set tracks [lsort -real $order $tracks]
  foreach group $groups {
    set step $gap
    foreach name $group {
      set target [expr {$x + $direction * $step}]
      foreach track $tracks {
        if {$direction * ($track - $target) >= -0.001} {
          set x $track
          break
        }
      }
      place_pin -pin_name $name -layer M5 -location [list $x [expr {$length / 2.0}]] -pin_size [list $width $length]
      set step $pitch
    }
  }
  return $x
}

set result_pins [concat result_ready result_valid [bits result_data 64]]
set west_groups [list [lreverse $result_pins] rst [lreverse [concat [bits scan_in 8] scan_enable]]]
set leftmost [place_south $west_groups -1 $clock_x $tracks]
set rightmost [place_south [list [bits scan_out 8]] 1 $clock_x $tracks]
set west_limit [expr {[[macro_box u_colloc_buf0] xMax] / double($dbu)}]
set east_limit [expr {[[macro_box u_colloc_buf1] xMin] / double($dbu)}]
if {$leftmost < $west_limit || $rightmost > $east_limit} {
  utl::error FLW 123 "south pins run from $leftmost to $rightmost um, past the collocated SRAMs"
}
