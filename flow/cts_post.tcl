set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set tree $inst [list $net [$iterm getNet]]
          lappend next [$iterm getNet]
        }
      }
    }
  }
  set nets $next
}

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
# Each SRAM gets a buffer of its own beside its clock pin, fed from the input of the
# nearest ungated leaf buffer, so it is clocked with that leaf's flops. The macro's
# 25 fF clock pin would slow a shared leaf net.
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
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
  set buffer [odb::dbInst_create $block [$nearest getMaster] "[$inst getName]_clkbuf"]
  set net [odb::dbNet_create $block "[$inst getName]_clk"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect [lindex [dict get $tree $nearest] 0] }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  $clock_pin connect $net
  set step [expr {$x < $middle ? $dbu : -3 * $dbu}]
  $buffer setLocation [expr {$x + $step}] $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 152 "[$inst getName] clocked beside [$nearest getName]"
}
global_connect

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again first.
# The split clock gates leave each enable with up to 500 gate inputs across a lane, so
# the enables are buffered for load and slew before timing repair.
set ::clock_tree_built 1
source $::env(DMR_SDC)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper
detailed_placement
