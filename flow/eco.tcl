source $::env(SCRIPTS_DIR)/load.tcl

# LOAD
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# The SPEF of each corner is read from the routed base (ECO_SLOW_SPEF, ECO_FAST_SPEF). An
# extraction in this session would rewrite the routed wires, and detailed_route then stops
# with DRT-0206 on nets that the ECO never touched.
proc read_corners {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_[string toupper $corner]_SPEF)
  }
}

# A path that find_timing_paths returns lives only until its next call.
proc worst_slack {corner delay} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0]
  return [sta::time_sta_ui [$path slack]]
}

proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set setup [worst_slack $corner max]
    set hold [worst_slack $corner min]
    utl::info FLW 161 [format "%s, %s corner: setup slack %.1f ps, hold slack %.1f ps" $stage $corner $setup $hold]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  utl::info FLW 162 "$stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# The port budgets count from the mean clock arrival, which needs wire parasitics. The SDC is
# read after the SPEF, and the SPEF again after it, since its set_load would otherwise stay
# untimed on the port nets.
read_corners
set ::clock_tree_built 1
source $::env(DMR_SDC)
set_propagated_clock [all_clocks]
read_corners
report_corners "before ECO"

# SNAPSHOT
remove_fillers

proc placement_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc connection_snapshot {block} {
  set connections {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

set cells_before [placement_snapshot $block]
set connections_before [connection_snapshot $block]

# REPAIR
# Nets that the resizer changes get placement estimates, and the rest keep the SPEF. With
# global-route estimates, or with buffer insertion or removal in setup repair, the resizer
# stops on the routed database (RSZ-0074), since it can't build trees from some nets' routes.
global_route -start_incremental
est::set_parasitics_src placement
repair_design_helper
repair_timing_helper -hold
repair_timing_helper -setup -sequence sizeup,swap,clone,split

# LEFTOVER HOLD
# Hold repair can leave a few endpoints. Each gets one hold buffer ahead of its pin, but only
# where the setup slack at that pin leaves room for the buffer's delay at the slow corner.
set setup_room 50 ;# ps
set hold_count 0
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  lappend hold_pins [$path pin]
}
foreach pin [lsort -unique $hold_pins] {
  set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$setup ne "" && [sta::time_sta_ui [$setup slack]] < $setup_room} {
    utl::warn FLW 163 "[get_full_name $pin] misses hold and has no setup slack for a buffer"
    continue
  }
  insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
    -buffer_name eco_hold_$hold_count -net_name eco_hold_$hold_count
  incr hold_count
}
utl::info FLW 164 "$hold_count hold buffers inserted at leftover endpoints"
report_corners "after repair, placement estimates for changed nets"

# LEGALIZATION
# Unchanged cells are locked, except within a halo around new and resized cells. The
# placement has few gaps as wide as a buffer, so with every neighbour locked the legalizer
# fails on some new cells (DPL-0036). The halo grows until it succeeds.
set dbu [$block getDbUnitsPerMicron]
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
foreach halo {2 5 20} {
  set bin [expr {$halo * $dbu}]
  set near {}
  foreach inst $changed_cells {
    lassign [$inst getLocation] x y
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        dict set near [expr {$column + $dx}],[expr {$row + $dy}] 1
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
utl::info FLW 168 "[llength $changed_cells] new or resized cells legalized with a halo of $halo um"

# CHANGED NETS
# Every net on a new, resized or moved cell, and every net whose pins changed, loses its
# detailed wires, and the router connects it afresh.
set cells_after [placement_snapshot $block]
set touched {}
set moved 0
dict for {name cell} $cells_after {
  if {[dict exists $cells_before $name]} {
    set before [dict get $cells_before $name]
    if {$before eq $cell} continue
    if {[lindex $before 0] eq [lindex $cell 0]} {
      incr moved
    }
  }
  dict set touched [$block findInst $name] 1
}

# A cell beside a new or moved one gets new pin access points, and the router stops with
# DRT-1231 where an old wire ends at a point that is gone. Its nets are rerouted too.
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
      dict set changed [$net getName] 1
    }
  }
}
dict for {name pins} [connection_snapshot $block] {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    dict set changed $name 1
  }
}
set destroyed 0
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 165 "$moved unchanged cells moved, [dict size $neighbours] cells beside changed ones, [dict size $changed] nets, $destroyed detailed wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
# The router can stop with DRT-1231 on a pin without an access point, on a net that the ECO
# did not touch. That net's wires are removed too and the router runs again.
proc route_eco {block} {
  set report $::env(REPORTS_DIR)/5_eco_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route -output_drc $report -verbose 1]} message]} break
    if {$message ne "DRT-1231" || $attempt == 4} {
      error $message
    }
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
      foreach word [split $line " "] {
        set word [string trim $word ".,:;()'\""]
        set net NULL
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        } elseif {[$block findNet $word] ne "NULL"} {
          set net [$block findNet $word]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          utl::info FLW 166 "DRT-1231: rerouting [$net getName]"
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  set handle [open $report]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  utl::info FLW 167 "detailed route: $violations DRC violations"
}

route_eco $block

# Rerouted long nets can break antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_eco $block
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  error "unrouted nets after the ECO"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULT
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# The extraction comes after the database is written, since it rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
report_corners "after ECO"
