source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/common.tcl

# INPUTS
# The timing step (ECO_STEP = timing) extracts the routed result of flow/eco_route.tcl and
# writes what it finds under the targets to the repair list. The repair step (ECO_STEP =
# repair) mends those endpoints on the same database with the extracted parasitics, and
# leaves the changed nets to the next route.
set step $::env(ECO_STEP)
set round $::env(ECO_ROUND)
set database $::env(RESULTS_DIR)/6_1_fill.odb
set patch_file $::env(OBJECTS_DIR)/eco_rate_patch.txt
set routed_spef $::env(OBJECTS_DIR)/eco_rate_routed.spef
set repair_file $::env(OBJECTS_DIR)/eco_rate_repair.txt
set inputs [list $database $::env(DMR_SDC) $patch_file]
if {$step eq "repair"} {
  lappend inputs $routed_spef $repair_file
} elseif {$step eq "timing"} {
  file delete $repair_file
} else {
  error "ECO: unknown step $step"
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "ECO input $file is missing or empty"
  }
}

# LOAD
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [read_patch $patch_file] patch_cells patch_registers

# PARASITICS
# Extraction rewrites the routed wires in the session, so only the timing step extracts,
# and it writes no database.
if {$step eq "timing"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $routed_spef
}
set extracted [dict create]
foreach corner $::env(CORNERS) {
  dict set extracted $corner $routed_spef
}
read_corners $extracted
set ::clock_tree_built 1
source $::env(DMR_SDC)
set_propagated_clock [all_clocks]
read_corners $extracted

# TARGETS
# The patch keeps a hold margin at the fast corner. Every endpoint must meet setup and hold
# at every corner. A setup repair of the patch aims at setup_extra over zero, since the
# changed nets are timed on placement estimates until they are routed again.
set setup_margin 10.0 ;# ps, left to a path that takes a hold buffer
set setup_extra 15.0 ;# ps
set patch_hold_target 5.0 ;# ps
set base_hold_target 0.0 ;# ps
set report [open $::env(REPORTS_DIR)/eco_rate_timing.rpt a]

if {$step eq "timing"} {
  report_corners "routed, round $round"
  lassign [report_patch "routed, round $round" $patch_cells $patch_registers] setup hold
  set repairs {}
  foreach {pin slack} [hold_misses $patch_cells $patch_registers $patch_hold_target] {
    dict set repairs $pin [list hold $slack]
  }
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $base_hold_target \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [$path_end pin]]
      if {![dict exists $repairs $pin]} {
        dict set repairs $pin [list hold [sta::time_sta_ui [$path_end slack]]]
      }
    }
  }
  set patch_pins [dict create]
  foreach pin [patch_endpoints $patch_cells $patch_registers] {
    dict set patch_pins [get_full_name $pin] 1
  }
  set setup_misses 0
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      utl::warn FLW 211 [format "%s misses setup by %.1f ps at the %s corner" $pin [expr {-$slack}] $corner]
      if {[dict exists $patch_pins $pin]} {
        dict set repairs $pin [list setup $slack]
      } else {
        incr setup_misses
      }
    }
  }
  set line [format "routed, round %s: %d pins over the slew limit, %d over the capacitance limit" $round \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  utl::info FLW 216 $line
  lappend timing_lines $line
  foreach line $timing_lines {
    puts $report $line
  }
  if {$setup_misses > 0 || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    close $report
    error "ECO: the routed result misses setup outside the patch, or slew or capacitance limits, which the repair step does not mend"
  }
  if {[dict size $repairs] > 0} {
    set handle [open $repair_file w]
    dict for {pin record} $repairs {
      puts $handle [list $pin {*}$record]
      puts $report [format "round %s: %s has %.1f ps of %s slack" $round $pin [lindex $record 1] [lindex $record 0]]
    }
    close $handle
    utl::info FLW 212 "ECO: [dict size $repairs] endpoints to repair, listed in $repair_file"
  } else {
    puts $report "round $round: every target met"
    utl::info FLW 213 "ECO: every target met after round $round"
  }
  close $report
  exit
}

# REPAIR
# A setup miss of the patch sends the patch to the resizer, and hold buffers go in front of
# each pin under its hold target. Only new and resized cells are legalized, and every other
# cell stays where the route left it.
set setup_repair 0
set misses {}
set handle [open $repair_file]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line pin kind slack
  if {$kind eq "setup"} {
    set setup_repair 1
  } else {
    lappend misses $pin $slack
  }
}
close $handle
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set patch_names [dict create]
foreach inst $patch_cells {
  dict set patch_names [$inst getName] 1
}
set routed_before [routed_nets]
global_route -start_incremental
est::set_parasitics_src placement

if {$setup_repair} {
  repair_patch_setup $patch_cells $patch_registers $setup_extra 1
}
set hold_index 0
insert_hold_buffers $misses eco_rate_repair${round} $setup_margin
set changed_cells {}
set patch_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [expr {![dict exists $masters $name]}]
  if {$new || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
  if {$new || [dict exists $patch_names $name]} {
    lappend patch_cells $inst
  }
}
if {[llength $changed_cells] == 0} {
  close $report
  error "ECO: round $round changed no cell for its repair list"
}
legalize $changed_cells

set changed [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set changed [$iterm getNet] 1
    }
  }
}
time_with_estimates "repair round $round" $extracted [dict keys $changed]
report_corners "repair round $round, placement estimates for changed nets"
report_patch "repair round $round" $patch_cells $patch_registers
foreach line $timing_lines {
  puts $report $line
}
puts $report "round $round: [llength $changed_cells] new or resized cells"
close $report

# GLOBAL ROUTE
set removed [remove_changed_wires $routed_before]
utl::info FLW 210 "$removed routed nets changed their pins and lost their detailed wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_rate_$round.rpt

# RESULT
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_eco.odb
write_patch $patch_file $patch_cells $patch_registers
