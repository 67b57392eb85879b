set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# True for a flop whose D comes straight from an input port, or through its port buffer.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Items of a list of {x y item}, in snake order over bands of the given height.
proc snake_order {entries band} {
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set items {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend items [lindex $entry 2]
  }
  return $items
}

# CLOCK GATE GROUPS
# Each clock net is searched for its driver once, since a net can have thousands of flops.
set groups {}
set gate_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set gate ""
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    set key [$clock_net getName]
    if {![dict exists $gate_of $key]} {
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [[$iterm getInst] getName] }
      }
      dict set gate_of $key $gate
    }
    set gate [dict get $gate_of $key]
  }
  lassign [$inst getLocation] x y
  dict lappend groups $gate [list $x $y $inst]
}

# CHAIN ORDER
# A shift path between two gated branches sees their whole skew and has no logic to
# absorb it, so the flops of one gate stay consecutive. Groups follow a snake over
# 5.4 um bands by their centres, and the flops inside a group follow the same snake.
# The chains are then cut into equal runs.
set band [expr {5.4 * $dbu}]
set centres {}
dict for {gate members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set count [llength $members]
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate]
}
set flops {}
foreach gate [snake_order $centres $band] {
  lappend flops {*}[snake_order [dict get $groups $gate] $band]
}
if {[llength $flops] < $chains} {
  utl::error FLW 131 "[llength $flops] scan flops for $chains chains"
}

# STITCH
# SDFH has only QN, so every chain inverts at each stage.
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $flops $first $last]

  # A chain never ends on the first register behind a port.
  set tail [expr {[llength $members] - 1}]
  for {set i $tail} {$i >= 0 && [fed_by_port [lindex $members $i]]} {incr i -1} {}
  if {$i < 0} {
    utl::error FLW 132 "chain $chain holds only port registers"
  }
  if {$i != $tail} {
    set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The scan output was tied low in the netlist: move it, or its port buffer, onto the chain.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out getNet]
  set rewired 0
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} { $input connect $net }
        }
        set rewired 1
      }
    }
  }
  if {!$rewired} {
    $scan_out disconnect
    $scan_out connect $net
  }
  utl::info FLW 133 "chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}

# SCAN PORT BUFFERS
# The flow buffers the ports before the chains exist, so a scan port would otherwise be
# wired straight to a flop, where hold repair can't add delay and the port sees the flop's
# pin and wire. Each scan port without a buffer on its net gets one at the pin.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 134 "scan port $name has no net after stitching"
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {$buffered} continue

  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $port_buffer "${label}_port_buffer"]
  set inner [odb::dbNet_create $block "${label}_port"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 135 "$name: buffer [$buffer getName] added"
}

# TIE CLEANUP
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {!$loads} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets { odb::dbNet_destroy $net }
  }
}
