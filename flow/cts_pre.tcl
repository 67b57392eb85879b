source $::env(DMR_ROOT)/flow/flop_padding.tcl

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of
# the flops. Their clock pins come off the clock here and join the register tree after it.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] eq "NULL"} {
    utl::error FLW 141 "[$inst getName]/clk has no clock"
  }
  $clock_pin disconnect
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the trunks run on M5 at about 19.
set_wire_rc -clock -layer M5

# CLOCK GATES
# Each gate moves to the centre of the registers that it clocks. Its x1 output then drives
# only the short root net of its own branch, and the long run to it is buffered.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach load [$gated getITerms] {
    if {[$load getInst] eq $inst} continue
    lassign [[$load getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
}
detailed_placement
