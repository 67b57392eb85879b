source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DMR_ROOT)/flow/eco_cells.tcl

# INPUTS
# The edit step reads the routed base and its SPEF. The timing step (ECO_STEP = timing) reads
# the result of flow/eco_route.tcl and extracts it.
set timing_step [expr {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "timing"}]
set change_file $::env(REPORTS_DIR)/eco_changes.rpt
if {$timing_step} {
  set database $::env(RESULTS_DIR)/6_1_fill.odb
  set inputs [list $database $::env(DMR_SDC) $change_file]
} else {
  set database $::env(ECO_ODB)
  set inputs [list $database $::env(DMR_SDC)]
  foreach corner $::env(CORNERS) {
    lappend inputs $::env(ECO_[string toupper $corner]_SPEF)
  }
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
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  error "$database holds no placed design"
}

# PARASITICS
# The edit reads the SPEF of each corner from the routed base (ECO_SLOW_SPEF, ECO_FAST_SPEF).
# An extraction in that session would rewrite the routed wires, which the route then
# finds changed on nets that the ECO never touched (DRT-0206).
foreach corner $::env(CORNERS) {
  if {$timing_step} {
    set spef($corner) $::env(OBJECTS_DIR)/eco.spef
  } else {
    set spef($corner) $::env(ECO_[string toupper $corner]_SPEF)
  }
}
if {$timing_step} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco.spef
}

proc read_corners {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef($corner)
  }
}

# A path that find_timing_paths returns lives only until its next call. Its paths come
# grouped by path group, so only -sort_by_slack puts the worst first.
proc worst_slack {delay args} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [sta::time_sta_ui [$path slack]]
}

# Every pin over its slew limit, as {pin slack}, read from the tool's own report. A line
# that is neither heading nor violation stops the stage, so that a changed report format
# can't pass for a clean design.
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set violations {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      error "unexpected line in the slew report: $line"
    }
    lappend violations $pin $slack
  }
  return $violations
}

proc worst_slew {} {
  return [format "slack %.1f ps, %d pins over the limit" [sta::max_slew_check_slack] [sta::max_slew_violation_count]]
}

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set setup [worst_slack max -scenes $corner]
    set hold [worst_slack min -scenes $corner]
    utl::info FLW 161 [format "%s, %s corner: setup slack %.1f ps, hold slack %.1f ps" $stage $corner $setup $hold]
  }
  # The total is summed here over the failing endpoints. The tool's report_tns keeps a
  # running total, which the trial swaps of this stage left at -10.6 us with no endpoint
  # failing.
  foreach delay {max min} {
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
      incr count
    }
    utl::info FLW 163 [format "%s, %s: %d endpoints under zero slack, %.1f ps in all" $stage $delay $count $total]
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  utl::info FLW 164 "$stage, parasitics: [string map {\n " "} [string trim [sta::redirect_string_end]]]"
  utl::info FLW 162 "$stage: worst slew [worst_slew], [sta::max_capacitance_violation_count] pins over the capacitance limit"
}

# The port budgets count from the mean clock arrival, which needs wire parasitics. The SDC is
# read after the SPEF, and the SPEF again after it, since its set_load would otherwise stay
# untimed on the port nets.
read_corners
set ::clock_tree_built 1
source $::env(DMR_SDC)
set_propagated_clock [all_clocks]
read_corners
if {$timing_step} {
  report_corners "after ECO"
} else {
  report_corners "before ECO"
}

# VT SHARE
# Counted as the project's Vt check counts, over cells with signal pins.
set signal_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} continue
  incr signal_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_limit 35.0 ;# percent of cells

proc slvt_share {} {
  return [expr {100.0 * $::slvt_cells / $::signal_cells}]
}

proc report_peak_memory {step} {
  set handle [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+) kB} [read $handle] -> peak
  close $handle
  utl::info FLW 186 [format "ECO %s: peak memory %.1f GB" $step [expr {$peak / 1e6}]]
}

# SUMMARY
# The timing step appends the routed figures to the edit's change list and ends here.
if {$timing_step} {
  set changes [open $change_file]
  set counts [regexp -all -inline -line {^# (\w+) changes: (\d+)$} [read $changes]]
  close $changes
  set change_count [dict create]
  foreach {- reason count} $counts {
    dict set change_count $reason $count
  }
  foreach reason {skew setup hold slew buffer} {
    if {![dict exists $change_count $reason]} {
      error "$change_file has no count of $reason changes"
    }
  }
  set changes [open $change_file a]
  foreach corner $::env(CORNERS) {
    puts $changes [format "# %s corner after ECO: setup slack %.1f ps, hold slack %.1f ps" $corner \
      [worst_slack max -scenes $corner] [worst_slack min -scenes $corner]]
  }
  puts $changes "# slew after ECO: [worst_slew]"
  puts $changes [format "# SLVT share after ECO: %.2f%% of %d cells" [slvt_share] $signal_cells]
  close $changes
  utl::info FLW 175 [format "ECO: %d clock, %d setup, %d hold and %d slew swaps, %d buffers, SLVT share %.2f%%, changes in %s" \
    [dict get $change_count skew] [dict get $change_count setup] [dict get $change_count hold] [dict get $change_count slew] \
    [dict get $change_count buffer] [slvt_share] $change_file]
  report_peak_memory timing
  exit
}
utl::info FLW 171 [format "SLVT share before ECO: %.2f%% of %d cells" [slvt_share] $signal_cells]

# CHANGE LIST
set changes [open $change_file w]
puts $changes [format "%-60s %-24s %-24s %-6s %12s %12s" instance "old master" "new master" reason "before (ps)" "after (ps)"]
set change_count [dict create skew 0 setup 0 hold 0 slew 0 buffer 0]

proc record_change {name old new reason before after} {
  puts $::changes [format "%-60s %-24s %-24s %-6s %12.1f %12.1f" $name $old $new $reason $before $after]
  flush $::changes
  dict incr ::change_count $reason
  utl::info FLW 170 [format "%s %s: %s to %s, %.1f to %.1f ps" $reason $name $old $new $before $after]
}

# FLAVOUR SWAPS
# A swap is kept only if it gains at least this much at its endpoint.
set minimum_gain 0.5 ;# ps

# CLOCK SKEW
# The project's clock check holds the spread of the late clock arrival at SS, over every
# register and SRAM clock pin, to the requirements' 80 ps. The clock tree stage balances
# the gated branches itself, so this step is a guard that should find nothing to do. Every
# clock cell that drives a clock pin arriving more than skew_target before the latest goes
# from SL to L, which delays its branch by about 5 ps at SS and keeps every wire. A swap is
# kept only if that pin's clock moves later. Clock gates are kept out of synthesis and
# repair by DONT_USE_CELLS, and the tree stage places them in SL, so the swap takes the L
# twin of the same gate. This runs before the setup and hold steps, so that they see the
# new arrivals.
set skew_target 72.0 ;# ps, 8 ps under the check's limit
set skew_limit 80.0 ;# ps

proc clock_sinks {} {
  set sinks [sta::all_registers -clock_pins]
  foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Earliest and latest late arrival, as the project's clock check measures them.
proc clock_spread {sinks} {
  set earliest 1e30
  set latest -1e30
  foreach pin $sinks {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  if {$latest < $earliest} {
    error "no clock pin has a clock arrival"
  }
  return [list $earliest $latest]
}

set clock_pins [clock_sinks]
lassign [clock_spread $clock_pins] earliest latest
utl::info FLW 177 [format "before ECO, clock at the slow corner: latest %.1f ps, earliest %.1f ps, skew %.1f ps over %d pins" \
  $latest $earliest [expr {$latest - $earliest}] [llength $clock_pins]]
set tried {}
foreach pin $clock_pins {
  set before [clock_arrival $pin]
  if {$before eq "" || $before >= $latest - $skew_target} continue
  set driver [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]
  if {$driver eq ""} continue
  set cell [$driver instance]
  set name [get_full_name $cell]
  if {[dict exists $tried $name]} continue
  dict set tried $name 1
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
  set old [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)SL$} $old -> stem] || [get_lib_cells -quiet */${stem}L] eq ""} continue
  swap_master $name ${stem}L
  set after [clock_arrival $pin]
  if {$after eq "" || $after - $before < $minimum_gain} {
    swap_master $name $old
    continue
  }
  record_change $name $old ${stem}L skew $before $after
}
lassign [clock_spread $clock_pins] earliest latest
utl::info FLW 178 [format "after clock swaps, clock at the slow corner: latest %.1f ps, earliest %.1f ps, skew %.1f ps" \
  $latest $earliest [expr {$latest - $earliest}]]
if {$latest - $earliest > $skew_limit} {
  utl::warn FLW 179 [format "clock skew stays %.1f ps over the limit of %.1f ps" \
    [expr {$latest - $earliest - $skew_limit}] $skew_limit]
}

# SETUP
# Each cell of a failing path goes to SL in turn, from the endpoint back, until the endpoint
# clears the target. A swap is undone if it gains too little or takes the hold slack through
# the cell below zero. The target leaves a few ps for sign-off's own extraction and for
# nets that a slew buffer reroutes.
set setup_target 5.0 ;# ps
set tried {}
for {set round 1} {$round <= 4} {incr round} {
  set kept 0
  foreach {endpoint cells} [failing_paths max $setup_target] {
    foreach name $cells {
      set before [endpoint_slack $endpoint max]
      if {$before >= $setup_target} break
      if {[dict exists $tried $name] || ![swappable $name]} continue
      dict set tried $name 1
      set old [master_name $name]
      set new [twin_master $old SL]
      if {$new eq ""} continue
      if {[slvt_share] + 100.0 / $signal_cells >= $slvt_limit} {
        utl::warn FLW 172 "SLVT share at [format %.2f [slvt_share]]%, no further swaps to SL"
        break
      }
      set hold_before [output_slack $name min]
      swap_master $name $new
      set after [endpoint_slack $endpoint max]
      set hold_after [output_slack $name min]
      if {$after - $before < $minimum_gain || $hold_after < min(0.0, $hold_before)} {
        swap_master $name $old
        continue
      }
      record_change $name $old $new setup $before $after
      incr kept
    }
  }
  if {$kept == 0} break
}

# HOLD
# Each SL cell of a failing hold path goes to L, while the setup slack through the cell
# stays above the margin at the slow corner.
set setup_margin 10.0 ;# ps
set tried {}
foreach {endpoint cells} [failing_paths min] {
  foreach name $cells {
    set before [endpoint_slack $endpoint min]
    if {$before >= 0} break
    if {[dict exists $tried $name] || ![swappable $name]} continue
    dict set tried $name 1
    set old [master_name $name]
    set new [twin_master $old L]
    if {$new eq ""} continue
    swap_master $name $new
    set after [endpoint_slack $endpoint min]
    if {$after - $before < $minimum_gain || [output_slack $name max] < $setup_margin} {
      swap_master $name $old
      continue
    }
    record_change $name $old $new hold $before $after
  }
}
set hold_left {}
foreach {endpoint cells} [failing_paths min] {
  utl::warn FLW 173 [format "%s misses hold by %.1f ps, and no flavour swap on its path helps" \
    $endpoint [expr {-[endpoint_slack $endpoint min]}]]
  lappend hold_left $endpoint
}

# SLEW
# A net over its slew limit gets the SL flavour of its driver where that lowers the worst
# slew on the net and leaves the hold slack through the driver above zero.
proc slew_nets {} {
  set nets {}
  foreach {pin slack} [slew_violations] {
    set net [get_full_name [get_nets -of_objects [eco_pin $pin]]]
    if {![dict exists $nets $net] || $slack < [dict get $nets $net]} {
      dict set nets $net $slack
    }
  }
  return $nets
}

# Every load pin here has the library's default limit, which the worst pin reports.
set slew_limit [sta::max_slew_check_limit]

proc net_slew_slack {names} {
  set worst 1e30
  foreach name $names {
    foreach pin [sta::net_load_pins [eco_net $name]] {
      set slack [expr {$::slew_limit - [get_property $pin slew_max]}]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

dict for {net before} [slew_nets] {
  foreach driver [sta::net_driver_pins [eco_net $net]] {
    if {[$driver is_top_level_port]} continue
    set name [get_full_name [$driver instance]]
    if {![swappable $name]} continue
    set old [master_name $name]
    set new [twin_master $old SL]
    if {$new eq "" || [slvt_share] + 100.0 / $signal_cells >= $slvt_limit} continue
    set hold_before [output_slack $name min]
    swap_master $name $new
    set after [net_slew_slack $net]
    if {$after - $before < $minimum_gain || [output_slack $name min] < min(0.0, $hold_before)} {
      swap_master $name $old
      continue
    }
    record_change $name $old $new slew $before $after
  }
}
report_corners "after flavour swaps"

# SLEW BUFFERS
# Where a swap is not enough, the loads over the limit are split off behind a new buffer
# placed at their centre, and only these nets and their neighbours are rerouted. This runs
# only while there are at most ECO_MAX_BUFFERS such nets.
set slew_left [slew_nets]
set buffer_limit $::env(ECO_MAX_BUFFERS)
set slew_buffers [expr {[dict size $slew_left] > 0 && [dict size $slew_left] <= $buffer_limit}]
if {!$slew_buffers} {
  dict for {net slack} $slew_left {
    utl::warn FLW 174 [format "%s stays %.1f ps over the slew limit, with %d such nets against ECO_MAX_BUFFERS of %d" \
      $net [expr {-$slack}] [dict size $slew_left] $buffer_limit]
  }
}

# HOLD BUFFERS
# A hold miss that no swap mends gets a buffer in front of its endpoint pin, while there are
# at most ECO_MAX_HOLD_BUFFERS of them. Most are scan links from QN straight to the next SI,
# with no cell to swap and setup to spare.
set hold_limit $::env(ECO_MAX_HOLD_BUFFERS)
set hold_buffers [expr {[llength $hold_left] > 0 && [llength $hold_left] <= $hold_limit}]
if {!$hold_buffers} {
  foreach endpoint $hold_left {
    utl::warn FLW 176 [format "%s stays under hold, with %d such endpoints against ECO_MAX_HOLD_BUFFERS of %d" \
      $endpoint [llength $hold_left] $hold_limit]
  }
}
set reroute [expr {$slew_buffers || $hold_buffers}]

if {$reroute} {
  remove_fillers
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  est::set_parasitics_src placement

  set dbu [$block getDbUnitsPerMicron]
  set buffer_cell $::env(ECO_SLEW_BUFFER)
  set index 0
  if {!$slew_buffers} {
    set slew_left {}
  }
  dict for {net before} $slew_left {
    set loads {}
    foreach {pin slack} [slew_violations] {
      set load [eco_pin $pin]
      if {[get_full_name [get_nets -of_objects $load]] ne $net} continue
      if {[get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
    # Where only the driver's own pin is over the limit, every load moves behind the buffer.
    if {[llength $loads] == 0} {
      set loads [sta::net_load_pins [eco_net $net]]
    }
    set x 0
    set y 0
    foreach load $loads {
      set box [[sta::sta_to_db_inst [$load instance]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
      -buffer_name eco_slew_$index -net_name eco_slew_$index
    # The tool appends a number to both names, so the buffer is found from its loads.
    set buffer_net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    set buffer [get_full_name [[lindex [sta::net_driver_pins [eco_net $buffer_net]] 0] instance]]
    record_change $buffer - $buffer_cell buffer $before [net_slew_slack [list $net $buffer_net]]
    incr index
  }
  set index 0
  if {$hold_buffers} {
    foreach endpoint $hold_left {
      set pin [eco_pin $endpoint]
      set before [get_property $pin slack_min]
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -location $location \
        -buffer_name eco_hold_$index -net_name eco_hold_$index
      set buffer [get_full_name [[lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0] instance]]
      record_change $buffer - $::env(ECO_HOLD_BUFFER) buffer $before [get_property $pin slack_min]
      incr index
    }
  }
  report_corners "after buffers, placement estimates for changed nets"

  # LEGALIZATION
  # Unchanged cells are locked, except within a halo around new cells. The placement has
  # few gaps as wide as a buffer, so with every neighbour locked the legalizer fails on some
  # new cells (DPL-0036). The halo grows until it succeeds.
  set changed_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend changed_cells $inst
    }
  }
  foreach halo {2 5 20} {
    set bin [expr {$halo * $dbu}]
    set near {}
    foreach inst $changed_cells {
      lassign [$inst getLocation] x y
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          dict set near [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}] 1
        }
      }
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      lassign [$inst getLocation] x y
      if {[dict exists $near [expr {$x / $bin}],[expr {$y / $bin}]]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    if {!$failed} break
    if {$halo == 20} {
      error $message
    }
  }

  # CHANGED NETS
  # Every net on a new or moved cell loses its detailed wires, and so does every net of a
  # cell beside one, whose old wires may miss its new pin access points (DRT-1231).
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] eq [$inst getLocation]} continue
    dict set touched $inst 1
  }
  set bin [expr {5 * $dbu}]
  set margin [expr {$dbu / 2}]
  set grid {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend grid [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  set neighbours {}
  foreach inst [dict keys $touched] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $margin}]
    set right [expr {[$box xMax] + $margin}]
    set bottom [expr {[$box yMin] - $margin}]
    set top [expr {[$box yMax] + $margin}]
    for {set column [expr {$left / $bin - 1}]} {$column <= $right / $bin} {incr column} {
      for {set row [expr {$bottom / $bin - 1}]} {$row <= $top / $bin} {incr row} {
        if {![dict exists $grid $column,$row]} continue
        foreach other [dict get $grid $column,$row] {
          if {[[$other getMaster] isBlock]} continue
          set other_box [$other getBBox]
          if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
            dict set neighbours $other 1
          }
        }
      }
    }
  }
  set changed {}
  foreach inst [dict keys [dict merge $touched $neighbours]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed $net 1
      }
    }
  }
  set destroyed 0
  foreach net [dict keys $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 165 "[dict size $touched] new or moved cells, [dict size $neighbours] cells beside them, [dict size $changed] nets, $destroyed detailed wires removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

# RESULT
# The nets without wires are routed by flow/eco_route.tcl in processes of their own, which
# hold no timer or parasitics, and the timing step reads its result.
file delete $::env(RESULTS_DIR)/6_1_fill.odb
write_db $::env(RESULTS_DIR)/5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
dict for {reason count} $change_count {
  puts $changes "# $reason changes: $count"
}
close $changes
report_peak_memory edit
