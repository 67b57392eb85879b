read_db $::env(ECO_FINISH_INPUT)
set block [ord::get_db_block]

# CHECKS
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  utl::warn FLW 184 "ECO route: [$net getName] has no wire"
  incr open
}
if {$open > 0 || ![design_is_routed -verbose]} {
  error "ECO route: $open unrouted nets"
}
set antennas [check_antennas -report_file $::env(ECO_FINISH_ANTENNAS)]
if {$antennas > 0} {
  error "ECO route: $antennas antenna violations, see $::env(ECO_FINISH_ANTENNAS)"
}

# FILL AND SUPPLIES
# An edit that moves no cell keeps the fill of its input, and the rows have no gap left.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
if {$fillers == 0} {
  filler_placement $::env(FILL_CELLS)
}
check_placement
global_connect
write_db $::env(ECO_FINISH_OUTPUT)
