set corner $::env(VIEWS_CORNER)
set work build/checks/views
set table $work/macro_$corner.txt
set tolerance 10.0
file mkdir $work

# Port timing against an ideal clock edge at the clk port, with the port delays at zero:
# the setup and hold that an input needs, or the latest and earliest clock-to-output.
# An entry is empty where the port has no such path.
proc port_timing {port period} {
  set late [get_property $port slack_max]
  set early [get_property $port slack_min]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    set late ""
  } else {
    set late [expr {$period - $late}]
  }
  if {![string is double -strict $early] || abs($early) > 1e6} {
    set early ""
  } elseif {[get_property $port direction] eq "input"} {
    set early [expr {-$early}]
  }
  return [list $late $early]
}

proc zero_port_delays {} {
  set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk [get_ports -filter "direction == output"]
  set_clock_uncertainty 0 [all_clocks]
}

if {[info commands ::ord::get_db] ne ""} {
  # MACRO TIMING
  # The routed block with its parasitics, timed with the SDC that the views were written
  # from. Should that SDC set port delays, it is read before the tree is declared built,
  # so they carry no reference pin and can be replaced. Derates are left out, as a top
  # applies its own. A port held by case analysis has no timing in either.
  source [file dirname [info script]]/corner_libs.tcl
  read_db $::env(VIEWS_DB)
  read_corner_libs $corner
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # Outputs are compared under a load between the models' table points. It is set ahead
  # of the parasitics, since a later load is timed wrongly.
  set_load 5 [all_outputs]

  if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    puts "note: no SPEF given, so wires are estimated from placement"
  }
  unset_timing_derate
  zero_port_delays

  set period [get_property [get_clocks clk] period]
  set stream [open $table w]
  puts $stream "period $period"
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name eq "clk" || $direction ni {input output}} continue
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} continue
    set slew [get_property $port slew_max]
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    puts $stream [list $name $direction $slew $load {*}[port_timing $port $period]]
  }
  close $stream
  puts "macro timing at $corner written to $table"
  exit 0
}

# VIEW TIMING
# The view alone in a wrapper with the block's ports, each given the slew and load that
# the block saw. The clock port gets no driver, as in the SDC that the views were written
# from.
read_liberty $::env(VIEWS_LIB)
set stream [open $table]
set rows [lassign [split [string trim [read $stream]] \n] header]
close $stream
set period [lindex $header 1]

set widths {}
set directions {}
foreach row $rows {
  lassign $row name direction
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  set width [expr {$bit eq "" ? 0 : $bit + 1}]
  if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
    dict set widths $base $width
  }
  dict set directions $base $direction
}
set wrapper [open $work/dmr_view_$corner.v w]
puts $wrapper "module dmr_view (clk, [join [dict keys $widths] {, }]);"
puts $wrapper "  input clk;"
dict for {base width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $wrapper "  [dict get $directions $base] $range$base;"
}
set connections [list ".clk(clk)"]
foreach base [dict keys $widths] { lappend connections ".$base\($base\)" }
puts $wrapper "  dmr u_view ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $work/dmr_view_$corner.v
link_design dmr_view

create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
zero_port_delays
foreach row $rows {
  lassign $row name direction slew load
  if {$direction eq "input"} {
    set_input_transition $slew [get_ports $name]
  } else {
    set_load $load [get_ports $name]
  }
}

# COMPARE
set compared 0
set faults 0
set worst [dict create input_setup 0.0 input_hold 0.0 output_latest 0.0 output_earliest 0.0]
foreach row $rows {
  lassign $row name direction slew load macro_late macro_early
  lassign [port_timing [get_ports $name] $period] view_late view_early
  set kinds [expr {$direction eq "input" ? {input_setup input_hold} : {output_latest output_earliest}}]
  foreach kind $kinds macro [list $macro_late $macro_early] view [list $view_late $view_early] {
    if {$macro eq "" && $view eq ""} continue
    if {$macro eq "" || $view eq ""} {
      puts "$name: $kind is [expr {$macro eq {} ? {unconstrained} : $macro}] in the macro and [expr {$view eq {} ? {unconstrained} : $view}] in the view"
      incr faults
      continue
    }
    incr compared
    set difference [expr {abs($view - $macro)}]
    if {$difference > [dict get $worst $kind]} { dict set worst $kind $difference }
    if {$difference > $tolerance} {
      if {$faults < 20} { puts [format "%s: %s %.1f ps in the macro, %.1f ps in the view" $name $kind $macro $view] }
      incr faults
    }
  }
}

puts "CHECK views_${corner}_compared $compared"
dict for {kind difference} $worst {
  puts [format "CHECK views_%s_%s_difference_ps %.1f" $corner $kind $difference]
}
puts "CHECK views_${corner}_faults $faults"
if {$faults || $compared == 0} {
  puts "check_views: FAIL"
  exit 1
}
puts "check_views: PASS"
