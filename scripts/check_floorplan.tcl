set results $::env(RESULTS_DIR)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc load {path} {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# FLOW SETTINGS
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), signals must stop at M7"
}
if {![regexp {^M[1-7]$} $::env(MIN_ROUTING_LAYER)]} {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
}

# STARTING UTILIZATION
# Cells, taps and macros over the core, as the design enters placement.
set block [load $results/2_floorplan.odb]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "starting utilization %.1f%%" $utilization]
if {abs($utilization - 54.0) > 1.0} {
  fail [format "starting utilization %.1f%%, target 54%%" $utilization]
}

# The rest reads the placed design, or the final one of an ECO when FLOORPLAN_DB names it.
if {[info exists ::env(FLOORPLAN_DB)]} {
  set block [load $::env(FLOORPLAN_DB)]
} else {
  set block [load $results/3_place.odb]
}
set tech [[$block getDataBase] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set width [$die dx]
set height [$die dy]
puts [format "die %.3f x %.3f um" [um $width] [um $height]]
if {abs($height - 2 * $width) > 540} {
  fail [format "die is %.3f x %.3f um, not twice as tall as wide" [um $width] [um $height]]
}

# NORTHEAST KEEP-OUT
set size [expr {20 * $dbu}]
set x1 [expr {[$die xMax] - $size}]
set y1 [expr {[$die yMax] - $size}]
set x2 [$die xMax]
set y2 [$die yMax]
set low_layers {M1 M2 M3 M4 V1 V2 V3 V4}

foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
    fail "[$inst getName] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
    fail "row [$row getName] enters the keep-out"
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no hard placement blockage covers the keep-out"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach name {M1 M2 M3 M4} {
  if {$name ni $obstructed} {
    fail "no $name routing obstruction covers the keep-out"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![overlaps $box $x1 $y1 $x2 $y2]} continue
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach name $layers {
        if {$name in $low_layers} {
          fail "[$net getName] has a $name shape in the keep-out"
          break
        }
      }
    }
  }
}

# PINS
# Bus inputs on the west edge and outputs on the east edge, on M6 at the same offsets
# and widths, below the top 20 um; everything else on the south edge.
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    fail "$name has no single placed pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {[string match west_* $name]} {
    set expected west
    dict set west [string range $name 5 end] [list $layer [$box yMin] [$box yMax]]
  } elseif {[string match east_* $name]} {
    set expected east
    dict set east [string range $name 5 end] [list $layer [$box yMin] [$box yMax]]
  } else {
    set expected south
  }
  if {$side ne $expected} {
    fail "$name is on the $side edge, not the $expected edge"
  }
  if {$expected ne "south" && [$box yMax] > $y1} {
    fail "$name lies in the top 20 um"
  }
  if {$name eq "clk" && abs([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) > 2 * $dbu} {
    fail [format "clk sits %.3f um from the centre of the south edge" [um [expr {([$box xMin] + [$box xMax] - [$die xMax]) / 2.0}]]]
  }
}
if {[dict size $west] != 176 || [dict size $east] != 176} {
  fail "[dict size $west] west and [dict size $east] east bus pins, expected 176 each"
}
dict for {name shape} $west {
  if {![dict exists $east $name]} {
    fail "west_$name has no east twin"
  } elseif {[dict get $east $name] ne $shape} {
    fail "west_$name ($shape) and east_$name ([dict get $east $name]) differ in layer, offset or width"
  }
  if {[lindex $shape 0] ne "M6"} {
    fail "west_$name is on [lindex $shape 0], not M6"
  }
}

# MACROS
# List 0 flush with the west core edge and mirrored, list 1 flush with the east edge,
# each column from the south with 4 um gaps, all below the keep-out.
set grid [expr {round(0.048 * $dbu)}]
foreach {column orient edge} {
  {u_colloc_buf0 u_window_ref0_buf0 u_window_ref0_buf1} MY west
  {u_colloc_buf1 u_window_ref1_buf0 u_window_ref1_buf1} R0 east
} {
  set below [$core yMin]
  foreach wrapper $column {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "${wrapper}*" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail "[llength $found] macros under $wrapper"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "$wrapper is [$inst getOrient], expected $orient"
    }
    if {$edge eq "west" && [$box xMin] != [$core xMin]} {
      fail [format "$wrapper stands %.3f um off the west core edge" [um [expr {[$box xMin] - [$core xMin]}]]]
    }
    if {$edge eq "east" && [$box xMax] != [$core xMax]} {
      fail [format "$wrapper stands %.3f um off the east core edge" [um [expr {[$core xMax] - [$box xMax]}]]]
    }
    set gap [expr {[$box yMin] - $below}]
    set expected [expr {$below == [$core yMin] ? 0 : 4 * $dbu}]
    if {$gap < $expected || $gap > $expected + $grid} {
      fail [format "$wrapper starts %.3f um above its neighbour, expected %.3f" [um $gap] [um $expected]]
    }
    if {[overlaps $box $x1 $y1 $x2 $y2]} {
      fail "$wrapper reaches into the keep-out"
    }
    set below [$box yMax]
  }
}

# SCAN CHAINS
# Each chain runs back from scan_out[i] through QN and SI, across any buffers that
# repair put in, to scan_in[i]. Every scan flop is on exactly one chain.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] $inst
  } elseif {[string match DFF* $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  }
}
set on_chain {}
set chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    fail "scan_out\[$chain\] is missing"
    continue
  }
  set step [source_of [$scan_out getNet]]
  set length 0
  while {[dict exists $scan_flops $step] && ![dict exists $on_chain $step]} {
    dict set on_chain $step $chain
    incr length
    set step [source_of [[[dict get $scan_flops $step] findITerm SI] getNet]]
  }
  if {$step ne "scan_in\[$chain\]"} {
    fail "chain $chain reaches '$step' after $length flops, not scan_in\[$chain\]"
  } else {
    incr chains
    puts "chain $chain: $length flops"
  }
}
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$missing} {
  fail "$missing of [dict size $scan_flops] scan flops are on no chain"
}
if {$chains != 8} {
  fail "$chains complete scan chains, expected 8"
}

# ROUTING LAYERS
set top [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top} {
        fail "[$bterm getName] has a pin above M7"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top} {
        fail "[$net getName] has a shape above M7"
        break
      }
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: clean"
