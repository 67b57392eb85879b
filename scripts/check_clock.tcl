source [file dirname [info script]]/corner_libs.tcl

set corner $::env(CLOCK_CORNER)
set sdc $::env(CLOCK_SDC)
set spef $::env(CLOCK_SPEF)
set tag [regsub {^dmr_} [file rootname [file tail $sdc]] {}]_$corner
set insertion_limit 350.0
set skew_limit 80.0

# LOAD
read_db $::env(CLOCK_DB)
read_corner_libs $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the shift mode's
# case analysis is lifted. Nothing on the clock path depends on it.
unset_case_analysis [get_ports scan_enable]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "note: no SPEF given, so wires are estimated from placement"
}

# SINKS
# Every flop and every SRAM clock pin
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# INSERTION AND SKEW
# Both come from the late arrival of the rising edge at each sink. Skew is the spread of
# those, since early against late would count the derate as skew.
set latest -1e30
set earliest 1e30
set unclocked 0
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    if {$unclocked < 10} { puts "$name has no clock arrival" }
    incr unclocked
    continue
  }
  if {$arrival > $latest} { set latest $arrival; set latest_pin $name }
  if {$arrival < $earliest} { set earliest $arrival; set earliest_pin $name }
}
set sink_count [dict size $sinks]
puts "CHECK clock_sinks_$tag $sink_count"
puts "CHECK clock_sinks_unclocked_$tag $unclocked"
if {$sink_count == $unclocked} {
  puts "check_clock: FAIL"
  exit 1
}
set skew [expr {$latest - $earliest}]
puts "latest $latest_pin, earliest $earliest_pin"
puts [format "CHECK clock_insertion_ps_%s %.1f" $tag $latest]
puts [format "CHECK clock_skew_ps_%s %.1f" $tag $skew]
set failed [expr {$unclocked > 0 || $latest > $insertion_limit || $skew > $skew_limit}]

# CLOCK TREE SLEW
# The SDC's clock-path transition limit is read back from the constraints as loaded.
set written build/checks/clock/$tag.sdc
file mkdir [file dirname $written]
write_sdc $written
set slew_limit ""
set stream [open $written]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_max_transition\s.*-clock_path\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
    if {$slew_limit eq "" || $value < $slew_limit} { set slew_limit $value }
  }
}
close $stream

set worst 0.0
set over 0
set tree 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr tree
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  if {$slew_limit ne "" && $slew > $slew_limit} {
    if {$over < 10} { puts [format "%s slew %.1f ps over %.1f ps" [get_full_name $pin] $slew $slew_limit] }
    incr over
  }
}
puts "CHECK clock_tree_pins_$tag $tree"
puts "worst slew at $worst_pin"
puts [format "CHECK clock_slew_max_ps_%s %.1f" $tag $worst]
if {$slew_limit eq ""} {
  puts "note: the SDC sets no clock-path transition limit"
} else {
  puts "CHECK clock_slew_over_limit_$tag $over"
  if {$over} { set failed 1 }
}

if {$failed} {
  puts "check_clock: FAIL"
  exit 1
}
puts "check_clock: PASS"
