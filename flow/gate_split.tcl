# CLOCK GATE REGIONS
# Gates that share their clock, enable and test enable are one gate to the logic, so their
# registers are pooled and cut again by place: into groups of at most 128 registers within
# 100 um (half perimeter), one gate each at the group's centre. The tree builder then builds
# a tree below every gate. The span keeps the sparse shadow banks, whose 96 registers spread
# over up to 62 x 184 um, to leaves that meet the clock slew limit. A gate that drives a macro
# is left to cts_pre.tcl.
set ::gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set ::group_size 128
set ::group_span [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc span_of {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 0]
    lappend ys [lindex $member 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $width $height]
}

# Cut into count groups of like size across the longer side, then halve any group that
# is still wider than the span.
proc partition {members count} {
  lassign [span_of $members] width height
  set size [llength $members]
  if {$count <= 1} {
    if {$size < 2 || $width + $height <= $::group_span} {
      return [list $members]
    }
    set count 2
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $members]
  set left_count [expr {$count / 2}]
  set cut [expr {int(round(double($size) * $left_count / $count))}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
                 [partition [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# Placement buffers the widest enables, so gates are matched on the net ahead of any
# buffer tree.
proc net_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
}

# DOMAINS
set block [ord::get_db_block]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$clock eq "NULL" || $gated eq "NULL"} continue
  set drives_macro 0
  foreach load [$gated getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} { set drives_macro 1 }
  }
  if {$drives_macro} continue
  set enable [net_source [[$inst findITerm ENA] getNet]]
  set test_enable [net_source [[$inst findITerm SE] getNet]]
  dict lappend domains [list [$clock getName] [$enable getName] [$test_enable getName]] $inst
}

# REGIONS
set gates_before 0
set gates_after 0
set buffers_removed 0
dict for {key gates} $domains {
  incr gates_before [llength $gates]
  set members {}
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    foreach load [$gated getITerms] {
      if {[$load getInst] eq $gate} continue
      lassign [[$load getInst] getLocation] x y
      lappend members [list $x $y $load]
    }
  }
  if {![llength $members]} continue
  foreach member $members {
    [lindex $member 2] disconnect
  }

  # Every gate of the domain takes the enable ahead of its buffers
  set first [lindex $gates 0]
  set enable [net_source [[$first findITerm ENA] getNet]]
  set old_enables {}
  foreach gate $gates {
    set net [[$gate findITerm ENA] getNet]
    if {$net eq $enable} continue
    lappend old_enables $net
    [$gate findITerm ENA] disconnect
    [$gate findITerm ENA] connect $enable
  }

  set count [expr {([llength $members] + $::group_size - 1) / $::group_size}]
  set index 0
  foreach group [partition $members $count] {
    if {$index < [llength $gates]} {
      set copy [lindex $gates $index]
      set net [[$copy findITerm GCLK] getNet]
      $copy swapMaster $::gate_master
    } else {
      set copy [odb::dbInst_create $block $::gate_master "[$first getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$first findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$first findITerm GCLK] getNet] getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
    }
    set sum_x 0
    set sum_y 0
    foreach member $group {
      [lindex $member 2] connect $net
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  incr gates_after $index

  # Gates without a group
  foreach gate [lrange $gates $index end] {
    set net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
  }

  # Enable buffers without loads
  while {[llength $old_enables]} {
    set net [lindex $old_enables 0]
    set old_enables [lrange $old_enables 1 end]
    if {[llength [$net getITerms]] != 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $enable} {
        lappend old_enables [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr buffers_removed
  }
}
utl::info FLW 155 "[dict size $domains] enable domains, $gates_before clock gates before, $gates_after after; $buffers_removed enable buffers removed"
detailed_placement
