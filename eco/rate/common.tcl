# TIMING
proc read_corners {files} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [dict get $files $corner]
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

# Worst setup and hold at each corner and the failing endpoints over the whole design,
# with the parasitic annotation. The lines are also kept for the stage's report.
set timing_lines {}
proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    set line [format "%s, %s corner: setup slack %.1f ps, hold slack %.1f ps" $stage $corner \
      [worst_slack max -scenes $corner] [worst_slack min -scenes $corner]]
    utl::info FLW 201 $line
    lappend ::timing_lines $line
  }
  foreach delay {max min} {
    set total 0.0
    set count 0
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
      incr count
    }
    set line [format "%s, %s: %d endpoints under zero slack, %.1f ps in all" $stage \
      [expr {$delay eq "max" ? "setup" : "hold"}] $count $total]
    utl::info FLW 207 $line
    lappend ::timing_lines $line
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  utl::info FLW 202 "$stage, parasitics: [string map {\n " "} [string trim [sta::redirect_string_end]]]"
}

# PATCH PATHS
# The patch's endpoints are the data, scan and enable inputs of its flops and of the changed
# registers, and its start points are the outputs of its flops. The cells come from the
# list that the edit writes (a new cell or a changed register on each line).
proc read_patch {file} {
  if {![file readable $file]} {
    error "ECO: no patch list at $file"
  }
  set cells {}
  set registers {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line kind name
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: the patch cell $name is not in the database"
    }
    switch $kind {
      cell {lappend cells $inst}
      register {lappend registers $inst}
      default {error "ECO: unexpected line in $file: $line"}
    }
  }
  close $handle
  return [list $cells $registers]
}

proc write_patch {file cells registers} {
  set handle [open $file w]
  foreach inst $cells {
    puts $handle [list cell [$inst getName]]
  }
  foreach inst $registers {
    puts $handle [list register [$inst getName]]
  }
  close $handle
}

proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# The scan input of a base flop behind a new flop counts too.
proc patch_endpoints {cells registers} {
  set flops {}
  foreach inst [concat $cells $registers] {
    if {![is_flop $inst]} continue
    dict set flops $inst {D SI SE}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI" && ![dict exists $flops [$iterm getInst]]} {
        dict set flops [$iterm getInst] SI
      }
    }
  }
  set pins {}
  dict for {inst names} $flops {
    foreach pin $names {
      if {[[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/$pin"]
      }
    }
  }
  return $pins
}

proc patch_starts {cells} {
  set pins {}
  foreach inst $cells {
    if {[is_flop $inst]} {
      lappend pins [get_pins "[$inst getName]/QN"]
    }
  }
  return $pins
}

# Worst slack of the paths that end at or start from the patch, as {setup hold}, setup at
# the slow corner and hold at the fast one.
proc patch_slack {cells registers} {
  set result {}
  foreach {delay corner} {max slow min fast} {
    set worst 1e30
    foreach option [list [list -to [patch_endpoints $cells $registers]] [list -from [patch_starts $cells]]] {
      if {[llength [lindex $option 1]] == 0} continue
      set worst [expr {min($worst, [worst_slack $delay -scenes $corner {*}$option])}]
    }
    lappend result $worst
  }
  return $result
}

proc report_patch {stage cells registers} {
  lassign [patch_slack $cells $registers] setup hold
  set line [format "%s, patch paths: setup slack %.1f ps at the slow corner, hold slack %.1f ps at the fast corner" \
    $stage $setup $hold]
  utl::info FLW 204 $line
  lappend ::timing_lines $line
  return [list $setup $hold]
}

# Patch endpoints under the hold target at the fast corner, as {pin slack}.
proc hold_misses {cells registers target} {
  set misses {}
  foreach pin [patch_endpoints $cells $registers] {
    set path [lindex [find_timing_paths -path_delay min -scenes fast -to $pin] 0]
    if {$path eq ""} continue
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < $target} {
      lappend misses [get_full_name $pin] $slack
    }
  }
  return $misses
}

# ESTIMATES
# Nets of the patch get placement estimates and every other net keeps its extracted
# parasitics. The estimates are written out as SPEF and merged into a copy of the
# extracted file, since reading a SPEF drops the estimates that were there.
proc time_with_estimates {stage extracted nets} {
  set list $::env(OBJECTS_DIR)/eco_changed_nets.txt
  set handle [open $list w]
  foreach net $nets {
    puts $handle [string map {\\ {}} [$net getName]]
  }
  close $handle
  # The estimates come out as one file a corner, NAME_CORNER.spef.
  foreach corner $::env(CORNERS) {
    file delete $::env(OBJECTS_DIR)/eco_estimates_$corner.spef
  }
  estimate_parasitics -placement -spef_file $::env(OBJECTS_DIR)/eco_estimates.spef
  set merged_files [dict create]
  foreach corner $::env(CORNERS) {
    set estimates $::env(OBJECTS_DIR)/eco_estimates_$corner.spef
    if {![file exists $estimates]} {
      error "ECO: estimate_parasitics wrote no $estimates"
    }
    set merged $::env(OBJECTS_DIR)/eco_${corner}_merged.spef
    exec python3 $::eco_dir/spef_merge.py [dict get $extracted $corner] $estimates $list $merged >@ stdout
    dict set merged_files $corner $merged
  }
  read_corners $merged_files
  utl::info FLW 205 "$stage: [llength $nets] changed nets on placement estimates"
}

# WIRES
# Each routed net is known by its pins, and by each pin's cell, master and place. A net
# whose pins differ at the end of a step loses its detailed wire, and the ECO route then
# routes it again in full.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return [lsort $pins]
}

proc routed_nets {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

proc remove_changed_wires {before} {
  set removed 0
  dict for {name pins} $before {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    if {[net_pins $net] ne $pins} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

# LEGALIZATION
# The legalizer of an edit session would keep its cell list from the first call, and timing
# repair adds cells later, so each legalization runs in a process of its own with every
# start cell locked.
proc legalize {cells} {
  set input $::env(OBJECTS_DIR)/eco_legalize.odb
  set list $::env(OBJECTS_DIR)/eco_legalize_cells.txt
  set output $::env(OBJECTS_DIR)/eco_legalize_places.txt
  file delete $output
  set handle [open $list w]
  foreach inst $cells {
    puts $handle [$inst getName]
  }
  close $handle
  write_db $input
  set ::env(ECO_LEGALIZE_INPUT) $input
  set ::env(ECO_LEGALIZE_CELLS) $list
  set ::env(ECO_LEGALIZE_OUTPUT) $output
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $::eco_dir/legalize.tcl \
    >& $::env(LOG_DIR)/5_eco_legalize.log
  set places [dict create]
  set handle [open $output]
  foreach line [split [string trim [read $handle]] \n] {
    dict set places [lindex $line 0] [lrange $line 1 3]
  }
  close $handle
  foreach inst $cells {
    if {![dict exists $places [$inst getName]]} {
      error "ECO: the legalizer returned no place for [$inst getName]"
    }
    lassign [dict get $places [$inst getName]] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  file delete $input
  utl::info FLW 206 "legalized [dict size $places] new cells (log 5_eco_legalize.log)"
}

# HOLD BUFFERS
# A patch endpoint under the hold target gets a buffer in front of its pin, placed at the
# pin's cell, while its setup slack at the slow corner keeps the margin. Returns the new
# buffers.
proc insert_hold_buffers {misses prefix setup_margin} {
  set buffers {}
  foreach {name slack} $misses {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::warn FLW 214 "$name is no cell pin, and gets no hold buffer"
      continue
    }
    if {[worst_slack max -scenes slow -to $pin] < $setup_margin} {
      utl::warn FLW 208 [format "%s has %.1f ps of hold slack, and its setup slack leaves no room for a buffer" \
        $name $slack]
      continue
    }
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    set index [incr ::hold_index]
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    # The tool appends a number to both names, so the buffer is found from its load.
    set driver [lindex [sta::net_driver_pins [get_nets -of_objects $pin]] 0]
    lappend buffers [sta::sta_to_db_inst [$driver instance]]
  }
  return $buffers
}

# SETUP REPAIR
# The resizer works on the patch alone. Every other cell, and every net with a pin on one, is
# held by dont_touch, since the resizer stops with RSZ-3006 on a free net that has a held
# load. For the time of the repair the clock pins of the patch's registers get the extra
# margin as setup uncertainty, so that the base's endpoints are left as they are. A pin's
# uncertainty replaces the clock's, so it is set to the SDC's plus the margin. On a routed
# database the resizer only sizes cells and swaps their flavour: its buffering there stopped
# with RSZ-0074 on a held net whose global route it could not rebuild.
proc sdc_setup_uncertainty {} {
  set handle [open $::env(DMR_SDC)]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) } $text -> value]} {
    error "ECO: no setup uncertainty in $::env(DMR_SDC)"
  }
  return $value
}

proc repair_patch_setup {free_cells registers extra routed} {
  set free [dict create]
  foreach inst $free_cells {
    dict set free $inst 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $free $inst]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set held_nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set start [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {![dict exists $free [$iterm getInst]]} {
        set start 1
        break
      }
    }
    if {$start} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set clock_pins {}
  foreach inst [concat $free_cells $registers] {
    if {[is_flop $inst]} {
      lappend clock_pins [get_pins "[$inst getName]/CLK"]
    }
  }
  set_clock_uncertainty -setup [expr {[sdc_setup_uncertainty] + $extra}] $clock_pins
  if {$routed} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
  } else {
    repair_design
    repair_timing -setup -setup_margin 0 -skip_pin_swap
  }
  unset_clock_uncertainty -setup $clock_pins
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
