set input $::env(VT_INPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set limit 35.0

# LOAD
if {[string match *.odb $input]} {
  read_db $input
} else {
  # No Liberty is read here, so each master and each flavour's site would draw a message.
  suppress_message ORD 2011
  suppress_message ODB 394
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $input
  link_design dmr
}

# COUNT
# Taps, fill and decap have no signal pins and are not counted as cells.
set count [dict create L 0 SL 0 R 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} continue
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr count $flavour
}

set cells [tcl::mathop::+ {*}[dict values $count]]
dict for {flavour number} $count {
  puts "CHECK vt_${flavour}_cells $number"
}
puts "CHECK cells $cells"
if {$cells == 0} {
  puts "check_vt: no standard cells in $input"
  puts "check_vt: FAIL"
  exit 1
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "CHECK slvt_share_pct %.1f" $share]
if {$share > $limit} {
  puts "check_vt: FAIL"
  exit 1
}
puts "check_vt: PASS"
