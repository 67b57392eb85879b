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
# The patch keeps a hold margin at the fast corner. Every other endpoint must not be under
# zero at any corner, since it kept the base's own slack where the ECO did not reach it.
set setup_margin 10.0 ;# ps, for a repair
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
  set setup_misses 0
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay max -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1] {
      utl::warn FLW 211 [format "%s misses setup by %.1f ps at the %s corner" [get_full_name [$path_end pin]] \
        [expr {-[sta::time_sta_ui [$path_end slack]]}] $corner]
      incr setup_misses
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
    error "ECO: the routed result misses setup, slew or capacitance limits, which the repair step does not mend"
  }
  if {[dict size $repairs] > 0} {
    set handle [open $repair_file w]
    dict for {pin record} $repairs {
      puts $handle [list $pin {*}$record]
      puts $report [format "round %s: %s has %.1f ps of hold slack" $round $pin [lindex $record 1]]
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
# Hold buffers go in front of each listed pin. Only the new buffers are legalized, and the
# cells that the route has placed stay where they are.
set misses {}
set handle [open $repair_file]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line pin kind slack
  lappend misses $pin $slack
}
close $handle
remove_fillers
set routed_before [routed_nets]
global_route -start_incremental
est::set_parasitics_src placement

set hold_index 0
set buffers [insert_hold_buffers $misses eco_rate_repair${round} $setup_margin]
if {[llength $buffers] == 0} {
  close $report
  error "ECO: round $round found [expr {[llength $misses] / 2}] hold misses and could buffer none"
}
legalize $buffers

set changed [dict create]
foreach inst $buffers {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set changed [$iterm getNet] 1
    }
  }
}
time_with_estimates "repair round $round" $extracted [dict keys $changed]
report_corners "repair round $round, placement estimates for changed nets"
set patch_cells [concat $patch_cells $buffers]
report_patch "repair round $round" $patch_cells $patch_registers
foreach line $timing_lines {
  puts $report $line
}
puts $report "round $round: [llength $buffers] hold buffers"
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
