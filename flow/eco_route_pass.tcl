read_db $::env(ECO_PASS_INPUT)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source $::env(DMR_ROOT)/flow/eco_wires.tcl
set whole [expr {$::env(ECO_PASS_HOLD) == 0}]

proc peak_memory {} {
  set handle [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+) kB} [read $handle] -> peak
  close $handle
  return [format %.1f [expr {$peak / 1e6}]]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

# A signal net with two or more pins and no wire is to be routed.
proc open_nets {} {
  set nets {}
  foreach net [signal_nets] {
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# Windows are sorted into bins of 2 um, so that each shape is compared with the few windows
# near it.
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set window_bins [dict create]

proc add_window {left bottom right top} {
  for {set x [expr {$left / $::bin}]} {$x <= $right / $::bin} {incr x} {
    for {set y [expr {$bottom / $::bin}]} {$y <= $top / $::bin} {incr y} {
      dict lappend ::window_bins $x,$y [list $left $bottom $right $top]
    }
  }
}

proc in_window {shapes} {
  foreach shape $shapes {
    lassign [shape_extent $shape] left bottom right top
    for {set x [expr {$left / $::bin}]} {$x <= $right / $::bin} {incr x} {
      for {set y [expr {$bottom / $::bin}]} {$y <= $top / $::bin} {incr y} {
        if {![dict exists $::window_bins $x,$y]} continue
        foreach window [dict get $::window_bins $x,$y] {
          lassign $window window_left window_bottom window_right window_top
          if {$left <= $window_right && $right >= $window_left && $bottom <= $window_top && $top >= $window_bottom} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# NETS TO FREE
# The driver names the nets of every violation so far and a window around each. These nets,
# and every net with a shape in a window, stay ordinary routed nets: the router keeps their
# wires, checks its own against them with every rule and may move them. A net or pin named
# in a DRT-1231 line loses its wire.
set named {}
set handle [open $::env(ECO_PASS_FREE)]
foreach line [split [string trim [read $handle]] \n] {
  switch -- [lindex $line 0] {
    net {lappend named [lindex $line 1]}
    term {
      set iterm [$block findITerm [lindex $line 1]]
      set net [$block findNet [lindex $line 1]]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    window {add_window {*}[lrange $line 1 4]}
    "" {}
    default {error "ECO route: unexpected line in $::env(ECO_PASS_FREE): $line"}
  }
}
close $handle
set free {}
foreach name $named {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name in the database"
  }
  dict set free $net 1
}

# HELD NETS
# Reading a routed design back, the detailed router finds violations of its own among nets
# that it was not asked to route and rewires them, clock nets among them, and it keeps
# every net's guides (43.7 GB over the whole design). Every routed net away from the
# violations is therefore held as a special net for the time of the route, its wire copied
# shape by shape into special wires. The wire itself is detached and kept, so that it comes
# back exactly as it was. Its guides are set aside as well, since the router rejects guides
# on a special net (DRT-0218).
# The special wires are marked as stripes. The router skips corner spacing against special
# wires of no shape type: on ORFS's asap7 gcd with 12 new buffers, its checker then found 9
# corner spacing markers between routed and held nets, and none with stripes.
proc hold {net shapes} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    odb::dbSBox_create $special {*}$shape STRIPE
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return [list $wire $guides]
}

proc release {held} {
  dict for {net record} $held {
    lassign $record wire guides
    if {[$net getWire] ne "NULL"} {
      error "ECO route: the router wrote a wire on the held net [$net getName]"
    }
    $net destroySWires
    $net clearSpecial
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer left bottom right top congested jumper connected
      set box [odb::new_Rect $left $bottom $right $top]
      set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $connected
      odb::delete_Rect $box
    }
  }
}

# The router writes the access points of the pins that it routes, and stopped with DRT-0300
# or crashed in dbITerm::setAccessPoint while the database still held those of an earlier
# route. They are removed first, so pin access runs again over the whole design.
proc clear_access_points {} {
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$::block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set patterns 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          set patterns [expr {max($patterns, [llength [$mpin getPinAccess]])}]
        }
      }
      for {set index 0} {$index < $patterns} {incr index} {
        $master clearPinAccess $index
      }
    }
  }
}

# Every other routed net is held. The shapes of the free nets are kept, so that the nets
# that the router changed can be told afterwards. With no net to route, nothing is held.
set start [clock seconds]
set held {}
set before {}
if {!$whole && ([llength [open_nets]] > 0 || [dict size $free] > 0 || [dict size $window_bins] > 0)} {
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [wire_shapes $wire]
    if {[dict exists $free $net] || [in_window $shapes]} {
      dict set before $net [lsort $shapes]
    } else {
      dict set held $net [hold $net $shapes]
    }
  }
  clear_access_points
}
set nets [open_nets]
foreach net $nets {
  if {[llength [$net getGuides]] == 0} {
    error "ECO route: [$net getName] has no global route guides"
  }
}
utl::info FLW 180 [format "ECO route, %s: %d nets to route, %d free, %d held, in %d s" \
  $::env(ECO_PASS) [llength $nets] [dict size $before] [dict size $held] [expr {[clock seconds] - $start}]]

# ROUTE
set report $::env(ECO_PASS_DRC)
file delete $report
set violations 0
if {[llength $nets] > 0 || [dict size $before] > 0 || $whole} {
  set start [clock seconds]
  detailed_route -output_drc $report -droute_end_iter $::env(ECO_PASS_ITERATIONS) -verbose 1
  if {[file exists $report]} {
    set handle [open $report]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
  }
  utl::info FLW 167 "ECO route, $::env(ECO_PASS): $violations violations from the router after [expr {[clock seconds] - $start}] s"
}
release $held

# ANTENNAS
# Rerouted long nets can break antenna rules again. Once the router is clean, a diode that
# the repair places, and any cell that it moves, leave their nets open for the next pass.
set antennas -1
if {$violations == 0} {
  set antennas [check_antennas -report_file $::env(ECO_PASS_ANTENNAS)]
  if {$antennas > 0} {
    set cells_before [dict create]
    foreach inst [$block getInsts] {
      dict set cells_before $inst [$inst getLocation]
    }
    repair_antennas
    foreach inst [$block getInsts] {
      if {[dict exists $cells_before $inst] && [dict get $cells_before $inst] eq [$inst getLocation]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
}
write_db $::env(ECO_PASS_OUTPUT)

# RESULT
# Each net that the pass routed or changed, with the box of its wire, for the checker and
# the windows of the next pass. With no net held, any net may have changed.
if {$whole} {
  set nets [signal_nets]
}
dict for {net shapes} $before {
  if {[$net getWire] ne "NULL" && [lsort [wire_shapes [$net getWire]]] ne $shapes} {
    lappend nets $net
  }
}
set handle [open $::env(ECO_PASS_RESULT) w]
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set left 1e30
  set bottom 1e30
  set right -1e30
  set top -1e30
  foreach shape [wire_shapes $wire] {
    lassign [shape_extent $shape] shape_left shape_bottom shape_right shape_top
    set left [expr {min($left, $shape_left)}]
    set bottom [expr {min($bottom, $shape_bottom)}]
    set right [expr {max($right, $shape_right)}]
    set top [expr {max($top, $shape_top)}]
  }
  puts $handle [list net [$net getName] $left $bottom $right $top]
}
puts $handle [list dbu [$block getDbUnitsPerMicron]]
puts $handle [list router $violations]
puts $handle [list antennas $antennas]
puts $handle [list open [llength [open_nets]]]
puts $handle [list peak [peak_memory]]
close $handle
utl::info FLW 168 "ECO route, $::env(ECO_PASS): peak memory [peak_memory] GB"
