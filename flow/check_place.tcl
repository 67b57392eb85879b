source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNCONSTRAINED ENDPOINTS
set report [file join $::env(REPORTS_DIR) 3_check_setup.rpt]
check_setup -verbose > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  fail "check_setup reports problems, see $report"
  puts [join [lrange [split $text "\n"] 0 19] "\n"]
}

# CONSTRAINTS THAT MATCH NOTHING
# Every pattern of every object query in the project's SDC files must find something.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {"-quiet" ni $args && "-of_objects" ni $options && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {![llength [::checked_COMMAND {*}$options -quiet [list $pattern]]]} {
          fail "COMMAND $pattern in $::sdc_file matches nothing"
        }
      }
    }
    return [::checked_COMMAND {*}$args]
  }]
}
foreach ::sdc_file {constraints/dmr_func.sdc constraints/dmr_shift.sdc constraints/dmr_flow.sdc} {
  if {[catch {source $::sdc_file} message]} {
    fail "$::sdc_file does not read: $message"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach {x y} [$inst getLocation] {
    if {$x % 1 || $y % 1} { fail "macro [$inst getName] is off the manufacturing grid" }
  }
}
if {[llength $macros] != 6} {
  fail "[llength $macros] macros, expected 6"
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
set placement_report [file join $::env(REPORTS_DIR) 3_check_placement.rpt]
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {$failures} {
  puts "placement check: $failures failures"
  exit 1
}
puts "placement check: clean"
