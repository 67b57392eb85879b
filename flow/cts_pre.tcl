source $::env(DMR_ROOT)/flow/flop_padding.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the flops. Their clocks come off the tree here and join the register tree after it. An
# SRAM behind its own clock gate keeps the gate, which is placed beside the clock pin and
# loses its clock input instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 141 "[$inst getName]/clk has no clock"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    $clock_pin disconnect
    continue
  }
  if {[llength [$net getITerms]] != 2} {
    utl::error FLW 142 "[$gate getName] drives more than [$inst getName]/clk"
  }
  set pin_box [$clock_pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set step [expr {$x < $middle ? $dbu : -3 * $dbu}]
  $gate setLocation [expr {$x + $step}] $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the trunks run on M5 at about 19.
set_wire_rc -clock -layer M5

source $::env(DMR_ROOT)/flow/gate_split.tcl
