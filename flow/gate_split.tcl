# CLOCK GATE SPLIT
# The registers behind one gate can spread over 180 um, because each follows its own data,
# and a tree built under the gate had leaves 60 to 80 um wide whose slew reached 141 ps at
# TT. Each gate is copied once per compact group of at most 16 of its registers within
# 25 um (half perimeter). Every copy takes the same clock, enable and test enable, stands
# at its group's centre and drives its registers directly, so no tree is built below it.
set ::gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set ::group_size 16
set ::group_span [expr {25 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc split_group {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 0]
    lappend ys [lindex $member 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] < 2
      || ([llength $members] <= $::group_size && $width + $height <= $::group_span)} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_group [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set members {}
  foreach load [$gated getITerms] {
    if {[$load getInst] eq $gate} continue
    lassign [[$load getInst] getLocation] x y
    lappend members [list $x $y $load]
  }
  if {![llength $members]} continue
  $gate swapMaster $::gate_master
  set index 0
  foreach group [split_group $members] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $::gate_master "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach member $group {
        set load [lindex $member 2]
        $load disconnect
        $load connect $net
      }
      incr copies
    }
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 155 "[llength $gates] clock gates, $copies copies added"
detailed_placement
