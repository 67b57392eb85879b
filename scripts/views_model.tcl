source [file dirname [info script]]/corner_libs.tcl
set output $::env(VIEWS_OUTPUT)

proc read_parasitics {} {
  if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
  } else {
    estimate_parasitics -placement
  }
}

read_db $::env(VIEWS_DB)
read_corner_libs $::env(VIEWS_CORNER)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
if {$::env(VIEWS_SPEF) eq ""} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  puts "note: no SPEF given, so wires are estimated from placement"
}
read_parasitics

# TIMING MODEL
write_timing_model -library_name [file rootname [file tail $output]] -cell_name dmr $output.tool
set stream [open $output.tool]
set lines [split [read $stream] \n]
close $stream
file delete $output.tool

# CLOCK-TO-OUTPUT
# The model keeps one clock-to-output arc per pin, the late one, which would leave a top's
# hold checks optimistic by the spread between early and late paths. It also adds the load
# in a way that underrates its delay across a long port net. Every table is measured again
# at its own loads, with the parasitics read again after each load, since a load set after
# them is ignored.
proc table_loads {line} {
  regexp {index_1\("([^"]+)"\)} $line -> index
  return [lmap load [split $index ,] { expr {double($load)} }]
}

set loads {}
foreach line [lsearch -all -inline -regexp $lines {index_1\(}] {
  lappend loads {*}[table_loads $line]
}
set period [get_property [get_clocks clk] period]
set_output_delay 0 -clock clk [all_outputs]
set measured {}
foreach load [lsort -unique -real $loads] {
  set_load $load [all_outputs]
  read_parasitics
  foreach port [all_outputs] {
    set late [list [get_property $port slack_max_rise] [get_property $port slack_max_fall]]
    set early [list [get_property $port slack_min_rise] [get_property $port slack_min_fall]]
    set valid 1
    foreach value [concat $late $early] {
      if {![string is double -strict $value] || abs($value) > 1e6} { set valid 0 }
    }
    if {!$valid} continue
    dict set measured [get_full_name $port] $load [dict create \
      late,cell_rise [expr {$period - [lindex $late 0]}] late,cell_fall [expr {$period - [lindex $late 1]}] \
      late,rise_transition [get_property $port slew_max_rise] late,fall_transition [get_property $port slew_max_fall] \
      early,cell_rise [lindex $early 0] early,cell_fall [lindex $early 1] \
      early,rise_transition [get_property $port slew_min_rise] early,fall_transition [get_property $port slew_min_fall]]
  }
}

# A timing group with its tables taken from the measurements on one side
proc measured_group {group pin side} {
  set result {}
  foreach entry $group {
    regexp {^\s*(\w+)\(template} $entry -> table
    if {[regexp {index_1\(} $entry]} {
      set index [table_loads $entry]
    } elseif {[regexp {^(\s*)values\(} $entry -> indent]} {
      set values [lmap load $index { format %.5f [dict get $::measured $pin $load $side,$table] }]
      set entry "${indent}values(\"[join $values ,]\");"
    }
    lappend result $entry
  }
  return $result
}

# LIBERTY EDIT
# The written area is the cells' and lacks its semicolon, and a hard macro takes its
# outline instead. With a SPEF, an output gets its net's capacitance, which the measured
# tables already hold, so it is set to zero.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set stream [open $output w]
set group {}
set depth 0
set added 0
set direction ""
foreach line $lines {
  if {[regexp {^(\s*)area :} $line -> indent]} {
    puts $stream [format "%sarea : %.3f;" $indent $outline]
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*direction : (\w+);} $line -> direction
  if {$direction eq "output" && [regexp {^(\s*)capacitance :} $line -> indent]} {
    puts $stream "${indent}capacitance : 0.0000;"
    continue
  }
  if {![llength $group] && ![regexp {^\s*timing\(\) \{} $line]} {
    puts $stream $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth} continue

  if {[lsearch -regexp $group {timing_type : rising_edge;}] < 0 || ![dict exists $measured $pin]} {
    puts $stream [join $group \n]
    set group {}
    continue
  }

  # The early twin is marked as a min delay arc. OpenSTA ignores the mark and merges arcs
  # that differ only in their tables, so the twin also gets an sdf_cond of its own, and a
  # min analysis then selects it as the faster arc.
  puts $stream [join [measured_group $group $pin late] \n]
  set indent [regsub {\S.*} [lindex $group 1] ""]
  puts $stream [lindex $group 0]
  puts $stream "${indent}min_delay_arc : true;"
  puts $stream "${indent}sdf_cond : \"early\";"
  puts $stream [join [lrange [measured_group $group $pin early] 1 end] \n]
  incr added
  set group {}
}
close $stream
puts "clock-to-output measured on $added pins"
if {!$added} {
  puts "error: no clock-to-output arc found in the model"
  exit 1
}
