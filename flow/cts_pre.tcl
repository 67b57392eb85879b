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

source $::env(DMR_ROOT)/flow/gate_split.tcl
