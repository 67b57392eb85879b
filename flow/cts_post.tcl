set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return "NULL"
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc move_loads {from to} {
  foreach load [clock_loads $from] {
    $load disconnect
    $load connect $to
  }
}

# The database keeps the brackets of instance names escaped, which the timer reads as a
# pattern that matches the plain name.
proc timer_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# UNGATED TREE
# Buffers reached from the clock port without passing a clock gate.
set tree {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $tree $inst]} continue
      set out [output_net $inst]
      dict set tree $inst [list $net $out]
      lappend next $out
    }
  }
  set nets $next
}

# CLOCK NET RULES
# The tree builder gives the top levels of every tree it builds a non-default rule of double
# spacing, one rule per tree. With a tree under each gate that put 897 nets under 445 rules
# on the first release 1.1 run, whose detailed route took four times release 1.0's time
# (201 against 50 min) at a peak of 47.8 GB. The rule stays on the ungated tree from the
# port, as in release 1.0 (13 nets), and comes off the gated trees, whose nets are short.
set ungated_nets [dict create]
dict for {inst pair} $tree {
  foreach net $pair {
    if {$net ne "NULL"} { dict set ungated_nets [$net getName] 1 }
  }
}
set kept 0
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {[dict exists $ungated_nets [$net getName]]} {
    incr kept
    continue
  }
  $net setNonDefaultRule NULL
  incr cleared
}
utl::info FLW 157 "non-default rule kept on $kept ungated clock nets, cleared on $cleared gated ones"

set leaves {}
dict for {inst pair} $tree {
  if {[lindex $pair 1] eq "NULL"} continue
  foreach load [[lindex $pair 1] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 151 "no ungated leaf buffers on the clock tree"
}

# SRAM CLOCK PINS
# Each SRAM is clocked from the input of the nearest ungated leaf buffer, so it is clocked
# with that leaf's flops. An SRAM with its own clock gate gets its clock through that gate,
# which stands beside the pin; any other gets a copy of the leaf buffer there. The macro's
# 25 fF clock pin would slow a shared leaf net.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set source [lindex [dict get $tree $nearest] 0]

  set net [$clock_pin getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    [$gate findITerm CLK] connect $source
    lappend macro_gates [list $gate $inst $nearest]
    utl::info FLW 153 "[$gate getName] clocked beside [$nearest getName]"
    continue
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "[$inst getName]_clkbuf"]
  set net [odb::dbNet_create $block "[$inst getName]_clk"]
  $net setSigType CLOCK
  [input_iterm $buffer] connect $source
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set step [expr {$x < $middle ? $dbu : -3 * $dbu}]
  $buffer setLocation [expr {$x + $step}] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 152 "[$inst getName] clocked beside [$nearest getName]"
}
global_connect

# Port budgets follow the built tree, so the constraints are read again first.
set ::clock_tree_built 1
source $::env(DMR_SDC)
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder pads branches with delay buffers from its own latency model, which left
# the registers of one gate up to 80 ps from those of another. Its pads come out, and each
# gate then gets the chain of small pads that brings the middle of its registers' clock
# arrivals nearest to the middle of the ungated registers'.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [clock_loads $net] {
        set master [[$load getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[string match BUF* [$master getName]]} {
          lappend next [output_net [$load getInst]]
          continue
        }
        lappend pins [timer_pin $load]
      }
    }
    set nets $next
  }
  return $pins
}

proc middle_arrival {pins} {
  set low 1e30
  set high -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [expr {($low + $high) / 2}]
}

set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set out [output_net $inst]
  move_loads $out [[input_iterm $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  incr removed
}
estimate_parasitics -placement

# Ungated registers and the gates on the ungated tree
set gates {}
set free_pins {}
set free_nets [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach load [clock_loads $net] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match ICG* [$master getName]]} {
        lappend gates $inst
      } elseif {[string match BUF* [$master getName]]} {
        lappend next [output_net $inst]
      } else {
        lappend free_pins [timer_pin $load]
        dict lappend free_nets [$net getName] [timer_pin $load]
      }
    }
  }
  set nets $next
}
# UNGATED OUTLIERS
# The builder can hang a register straight on an upper level of the ungated tree. On the
# first release 1.1 run one such register, alone on clknet_6_46__leaf_clk_regs, was the
# earliest sink of the design, 16 ps before any leaf of 4 or more registers at the tree
# stage and 19 ps before the next sink once routed, and it alone put the routed skew over
# the limit. A net whose registers all come more than 0.6 of a pad before the earliest such
# leaf gets pads in front of its buffer, up to that leaf.
set pad_count 0
set floor 1e30
dict for {name pins} $free_nets {
  if {[llength $pins] < 4} continue
  foreach pin $pins { set floor [expr {min($floor, [get_property $pin arrival_max_rise])}] }
}
if {$floor > 1e29} {
  utl::error FLW 159 "no ungated leaf of 4 or more registers"
}
set outlier_pads 0
dict for {name pins} $free_nets {
  set latest -1e30
  foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
  set count [expr {int(floor(($floor - $latest) / 20.0 + 0.4))}]
  if {$floor - $latest < 0.6 * 20.0 || $count < 1} continue
  set leaf_net [$block findNet $name]
  set driver [driver_inst $leaf_net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  # On a leaf the pads go in front of its buffer. Where the registers share the net with
  # buffers of the level below, the pads drive the registers alone.
  if {[llength [clock_loads $leaf_net]] == [llength $pins]} {
    set sinks [list [input_iterm $driver]]
    set where $driver
  } else {
    set sinks {}
    foreach iterm [clock_loads $leaf_net] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend sinks $iterm }
    }
    set where [[lindex $sinks 0] getInst]
  }
  lassign [$where getLocation] x y
  set source [[lindex $sinks 0] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set pad [odb::dbInst_create $block $pad_master "clock_pad_$pad_count"]
    set net [odb::dbNet_create $block "clock_pad_net_$pad_count"]
    $net setSigType CLOCK
    incr pad_count
    [input_iterm $pad] connect $source
    [$pad findITerm Y] connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set source $net
    incr outlier_pads
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $source
  }
  utl::info FLW 158 [format "%s: %d registers at %.1f ps, %d pads in front of %s, up to the earliest leaf of 4 or more at %.1f ps" \
    $name [llength $pins] $latest $count [$where getName] $floor]
}
if {$outlier_pads} { estimate_parasitics -placement }

set gate_pins [dict create]
foreach gate $gates {
  set pins [registers_below [[$gate findITerm GCLK] getNet]]
  if {[llength $pins]} { dict set gate_pins $gate $pins }
}

# The first round takes a pad as 20 ps, later rounds use the measured delay. A gate moves
# only when it is more than 0.6 of a pad off, which keeps it from swinging between rounds.
set pad_delay 20.0
set pads {}
for {set round 1} {$round <= 3} {incr round} {
  set target [middle_arrival $free_pins]
  set changed 0
  dict for {gate pins} $gate_pins {
    set offset [expr {$target - [middle_arrival $pins]}]
    set clock_pin [$gate findITerm CLK]
    if {$offset < -0.6 * $pad_delay} {
      set driver ""
      foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {[lsearch -exact $pads $driver] < 0} continue
      set out [output_net $driver]
      move_loads $out [[input_iterm $driver] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $out
      set pads [lsearch -all -inline -not -exact $pads $driver]
      set changed 1
      continue
    }
    set count [expr {int(floor($offset / $pad_delay + 0.4))}]
    lassign [$gate getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      # The net must not share the pad's name, which Verilator refuses in a netlist.
      set pad [odb::dbInst_create $block $pad_master "clock_pad_$pad_count"]
      set net [odb::dbNet_create $block "clock_pad_net_$pad_count"]
      $net setSigType CLOCK
      incr pad_count
      [input_iterm $pad] connect [$clock_pin getNet]
      $clock_pin disconnect
      [$pad findITerm Y] connect $net
      $clock_pin connect $net
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      lappend pads $pad
      set changed 1
    }
  }
  if {!$changed} break
  estimate_parasitics -placement
  set sum 0.0
  foreach pad $pads {
    set sum [expr {$sum + [get_property [timer_pin [$pad findITerm Y]] arrival_max_rise] \
                        - [get_property [timer_pin [input_iterm $pad]] arrival_max_rise]}]
  }
  if {[llength $pads]} { set pad_delay [expr {$sum / [llength $pads]}] }
}
set target [middle_arrival $free_pins]
set worst 0.0
dict for {gate pins} $gate_pins {
  set offset [expr {[middle_arrival $pins] - $target}]
  if {abs($offset) > abs($worst)} { set worst $offset }
}
utl::info FLW 156 [format "%d builder pads removed, %d pads of %.1f ps on %d gates; worst gate %+.1f ps from the ungated middle of %.1f ps" \
  $removed [llength $pads] $pad_delay [dict size $gate_pins] $worst $target]

# SRAM GATE DRIVE
# Each SRAM's own clock gate takes the size whose arrival at the 25 fF pin comes closest
# to the mean arrival of the registers on the leaf beside it.
foreach item $macro_gates {
  lassign $item gate macro leaf
  set sum 0.0
  set loads [clock_loads [output_net $leaf]]
  foreach load $loads {
    set sum [expr {$sum + [get_property [timer_pin $load] arrival_max_rise]}]
  }
  set target [expr {$sum / [llength $loads]}]
  set macro_pin [timer_pin [$macro findITerm clk]]
  set cell [get_cells [$gate getName]]
  set best ""
  foreach name {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L} {
    replace_cell $cell $name
    set difference [expr {abs([get_property $macro_pin arrival_max_rise] - $target)}]
    if {$best eq "" || $difference < $best_difference} {
      set best $name
      set best_difference $difference
    }
  }
  replace_cell $cell $best
  utl::info FLW 154 [format "%s is %s, %.1f ps from its leaf's registers" [$gate getName] $best $best_difference]
}

# TIMING REPAIR
# The gates' enables are buffered for load and slew before timing repair.
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
