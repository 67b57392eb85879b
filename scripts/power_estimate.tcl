source [file dirname [info script]]/corner_libs.tcl

proc fail {message} {
  puts "power_estimate: $message"
  exit 1
}

# The database escapes brackets in instance names, and the timer and the netlist do not.
proc plain {name} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

foreach name {POWER_DB POWER_PARASITICS POWER_SAIF POWER_SCOPE POWER_WORK POWER_CLOCK_TREE} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set work $::env(POWER_WORK)
set parasitics $::env(POWER_PARASITICS)
foreach file [list $::env(POWER_DB) $::env(POWER_SAIF) constraints/dmr_func.sdc] {
  if {![file exists $file]} { fail "missing input $file" }
}

# LOAD
read_db $::env(POWER_DB)
read_corner_libs TT
if {$::env(POWER_CLOCK_TREE)} {
  set ::clock_tree_built 1
}
read_sdc constraints/dmr_func.sdc
if {$::env(POWER_CLOCK_TREE)} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# Clock wires are estimated on M5, as in the flow's clock tree stage.
switch $parasitics {
  none {
    puts "note: no parasitics, so wires add no load"
  }
  placement {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {![grt::have_routes]} { fail "$::env(POWER_DB) holds no global routes" }
    estimate_parasitics -global_routing
  }
  default {
    if {![file exists $parasitics]} { fail "missing SPEF $parasitics" }
    read_spef $parasitics
  }
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $work/annotation.txt
set counts {}
set stream [open $work/annotation.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*$} $line]} continue
  if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    fail "unparsed line in the annotation report: $line"
  }
  dict incr counts $origin $count
}
close $stream
if {![dict exists $counts unannotated]} { fail "the annotation report gives no unannotated count" }
set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
set pins [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "annotation %d of %d pins (%.2f%%)" $annotated $pins $share]
if {$share < 95.0} {
  report_activity_annotation -report_unannotated > $work/unannotated.txt
  fail [format "only %.2f%% of pins have activity from the SAIF, below 95%%, see %s" $share \
    $work/unannotated.txt]
}

# DESIGN POWER
report_power > $work/power.rpt
report_power -digits 6
# Internal, switching, leakage and total power of the design and of each group
set design [sta::design_power [sta::cmd_scene]]
foreach group {total sequential combinational clock macro pad} {
  lassign [lrange $design 0 3] internal switching leakage total
  set design [lrange $design 4 end]
  puts [format "power %s_mw %.3f (internal %.3f, switching %.3f, leakage %.3f)" $group \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}

# CELL CLASSES
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  set cell [$master getName]
  if {[$master isBlock]} {
    dict set class $name macro
  } elseif {[string match ICG* $cell]} {
    dict set class $name clock_gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    dict set class $name register
    lappend registers $name
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    dict set class $name physical
  } else {
    dict set class $name logic
  }
}

# CLOCK TREE
# Every cell reached through clock pins is tagged with the nearest clock gate above it.
proc walk_clock {net gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    switch [dict get $::class $name] {
      clock_gate {
        if {$pin ne "CLK"} continue
        dict set ::gate_of $name $name
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { walk_clock $output $name }
      }
      register - macro {
        if {![string match -nocase clk $pin]} continue
        dict set ::gate_of $name $gate
      }
      logic {
        if {[dict exists $::gate_of $name]} continue
        dict set ::class $name clock_buffer
        dict set ::gate_of $name $gate
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            walk_clock [$output getNet] $gate
          }
        }
      }
    }
  }
}
set gate_of {}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fail "no net on the clock port" }
walk_clock [$clock_port getNet] ""

# UNITS BY CONNECTION
# Synthesis names registers, gates and macros by their RTL path, and most other cells by a
# number. A numbered cell takes the path of the nearest named cell in its fan-out, found
# breadth first from every named cell at once, and else that of its nearest driver.
set anchor {}
set queue {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[regexp {[.$]} $name]} {
    dict set anchor $name $name
    lappend queue $inst
  }
}
proc trace_anchors {queue direction} {
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set own [dict get $::anchor [plain [$inst getName]]]
      foreach iterm [$inst getITerms] {
        if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
          if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set neighbour [$other getInst]
          set name [plain [$neighbour getName]]
          if {[dict exists $::anchor $name]} continue
          dict set ::anchor $name $own
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }
}
trace_anchors $queue back
set queue {}
foreach inst [$block getInsts] {
  if {[dict exists $anchor [plain [$inst getName]]]} { lappend queue $inst }
}
trace_anchors $queue forward

set stream [open $work/units.tsv w]
puts $stream "instance\tcell\tclass\tanchor\tclock_gate"
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set unit_anchor [expr {[dict exists $anchor $name] ? [dict get $anchor $name] : ""}]
  set gate [expr {[dict exists $gate_of $name] ? [dict get $gate_of $name] : ""}]
  puts $stream [join [list $name [[$inst getMaster] getName] [dict get $class $name] $unit_anchor $gate] \t]
}
close $stream

# INSTANCE POWER
set scene [sta::cmd_scene]
set power {}
foreach inst [get_cells *] {
  dict set power [get_full_name $inst] [sta::instance_power $inst $scene]
}
if {[dict size $power] != [dict size $class]} {
  fail "the timer sees [dict size $power] instances and the database [dict size $class]"
}

# REGISTER ACTIVITY
# Toggle rates of the clock pin and the output per microsecond, from the SAIF.
proc toggle_rate {pin} {
  return [expr {[lindex [get_property $pin activity] 0] * 1e-6}]
}
set rates {}
set held_pins {}
foreach name [dict keys $class] {
  if {[dict get $class $name] ni {register clock_gate}} continue
  set clock_rate ""
  set output_rate ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "output"} {
      set output_rate [toggle_rate $pin]
    } elseif {$port eq "CLK"} {
      set clock_rate [toggle_rate $pin]
      continue
    }
    if {[dict get $class $name] eq "register"} { lappend held_pins $pin }
  }
  dict set rates $name [list $clock_rate $output_rate]
}

# CLOCK PIN SHARE
# Liberty gives a flop internal power on its clock pin and on its data and output arcs, and
# the report sums them. With every pin but the clock held still, what remains of the
# internal power is taken as the clock pin's share.
foreach pin $held_pins {
  sta::set_power_pin_activity $pin 0.0 0.0
}
set clock_pin {}
foreach name $registers {
  dict set clock_pin $name [lindex [sta::instance_power [get_cells $name] $scene] 0]
}

# TABLE
set stream [open $work/instances.tsv w]
puts $stream [join {instance cell internal_mw switching_mw leakage_mw total_mw clock_pin_mw
  clock_toggles_per_us output_toggles_per_us} \t]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set row [list $name [[$inst getMaster] getName]]
  foreach value [dict get $power $name] {
    lappend row [format %.6g [expr {$value * 1e3}]]
  }
  lappend row [expr {[dict exists $clock_pin $name] ? [format %.6g [expr {[dict get $clock_pin $name] * 1e3}]] : ""}]
  if {[dict exists $rates $name]} {
    foreach rate [dict get $rates $name] {
      lappend row [expr {$rate eq "" ? "" : [format %.6g $rate]}]
    }
  } else {
    lappend row "" ""
  }
  puts $stream [join $row \t]
}
close $stream
puts "power instances [dict size $power] written to $work/instances.tsv"
