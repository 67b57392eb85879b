set stage_start [clock seconds]

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The checker's reference is the routed database that the edit started from, ECO_ODB unless
# ECO_ROUTE_REFERENCE names another.
set input $::env(ECO_ROUTE_INPUT)
set output $::env(ECO_ROUTE_OUTPUT)
set reference [setting ECO_ROUTE_REFERENCE [setting ECO_ODB ""]]
if {$reference eq ""} {
  error "ECO route: neither ECO_ROUTE_REFERENCE nor ECO_ODB names the routed start"
}
foreach file [list $input $reference] {
  if {![file readable $file] || [file size $file] == 0} {
    error "ECO route: input $file is missing or empty"
  }
}
file delete $output

set stem [setting RUN_LOG_NAME_STEM 5_eco_route]
set passes [setting ECO_ROUTE_PASSES 6]
set iterations [setting ECO_ROUTE_ITERATIONS 8]
set check_sessions [setting ECO_ROUTE_CHECKS 2]
set fallback_memory [setting ECO_ROUTE_FALLBACK_GB 46]
set first_margin 1.0 ;# um around a violation, doubled in each later pass
set check_margin 0.5 ;# um around a routed net's wire
set check_tile 40.0 ;# um, largest side of a checked tile
set check_halo 8.0 ;# um around a tile, read by the checker but not reported
set work $::env(OBJECTS_DIR)/$stem
file delete -force $work
file mkdir $work
set summary_file $::env(REPORTS_DIR)/$stem.rpt
file delete $summary_file {*}[glob -nocomplain $::env(LOG_DIR)/${stem}_pass_*.log $::env(LOG_DIR)/${stem}_check_*.log \
  $::env(LOG_DIR)/${stem}_reference_*.log $::env(LOG_DIR)/${stem}_finish.log $::env(REPORTS_DIR)/${stem}_drc_*.rpt \
  $::env(REPORTS_DIR)/${stem}_antennas*.log]

# SESSIONS
# Each pass and each check is an OpenROAD process of its own, since the detailed router
# keeps the design that it read first, held nets included, for any later call in a session.
proc session_command {script log threads} {
  return [list $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $threads \
    $::env(DMR_ROOT)/flow/$script >& $log]
}

proc read_file {file} {
  if {![file readable $file]} {
    error "ECO route: $file was not written"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc run_session {script log settings} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set start [clock seconds]
  set failed [catch {exec {*}[session_command $script $log $::env(NUM_CORES)]} message]
  set text [read_file $log]
  puts -nonewline $text
  return [list $failed $message $text [expr {[clock seconds] - $start}]]
}

proc read_result {file} {
  set result [dict create nets {}]
  foreach line [split [string trim [read_file $file]] \n] {
    switch -- [lindex $line 0] {
      net {dict set result nets [lindex $line 1] [lrange $line 2 5]}
      router - antennas - open - peak - dbu {dict set result [lindex $line 0] [lindex $line 1]}
      default {error "ECO route: unexpected line in $file: $line"}
    }
  }
  foreach key {router antennas open peak dbu} {
    if {![dict exists $result $key]} {
      error "ECO route: $file has no $key line"
    }
  }
  return $result
}

# MARKERS
# A marker of the router or of its checker is kept as {key sources box inside}, the key
# being {type layer box sources}, the box in database units, and inside set where the
# checker found the marker within its net's own metal.
proc parse_markers {text dbu source} {
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)(\n\s*inside own metal)?}
  set count [regexp -all {violation type} $text]
  foreach {- type sources left bottom right top layer inside} [regexp -all -inline $pattern $text] {
    set sources [lsort [regexp -all -inline {\S+} $sources]]
    set box {}
    foreach value [list $left $bottom $right $top] {
      lappend box [expr {round($value * $dbu)}]
    }
    lappend markers [list [list $type $layer $box $sources] $sources $box [expr {$inside ne ""}]]
  }
  if {[llength $markers] != $count} {
    error "ECO route: read [llength $markers] of $count markers in $source"
  }
  return $markers
}

proc read_markers {file dbu} {
  if {![file exists $file]} {
    return {}
  }
  return [parse_markers [read_file $file] $dbu $file]
}

proc marker_nets {sources} {
  set nets {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}

proc marker_text {marker} {
  lassign $marker key sources box
  lassign $key type layer
  return [format "%s on %s at (%s) between %s" $type $layer [join $box " "] [join $sources " "]]
}

proc iteration_counts {log} {
  set counts {}
  foreach {- count} [regexp -all -inline {Number of violations = (\d+)} $log] {
    lappend counts $count
  }
  return $counts
}

proc overlap {box other} {
  lassign $box left bottom right top
  lassign $other other_left other_bottom other_right other_top
  return [expr {$left <= $other_right && $right >= $other_left && $bottom <= $other_top && $top >= $other_bottom}]
}

# CHECKER
# Tiles over every net that differs from the stage input: each wire with a margin,
# overlapping boxes merged, and large boxes cut into tiles.
proc check_tiles {nets dbu} {
  set margin [expr {round($::check_margin * $dbu)}]
  set boxes {}
  dict for {name box} $nets {
    lassign $box left bottom right top
    lappend boxes [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box left bottom right top
      set kept {}
      foreach other $result {
        if {[overlap $box $other]} {
          lassign $other other_left other_bottom other_right other_top
          set left [expr {min($left, $other_left)}]
          set bottom [expr {min($bottom, $other_bottom)}]
          set right [expr {max($right, $other_right)}]
          set top [expr {max($top, $other_top)}]
          set box [list $left $bottom $right $top]
          set merged 1
        } else {
          lappend kept $other
        }
      }
      set result [linsert $kept end $box]
    }
    set boxes $result
  }
  set tile [expr {round($::check_tile * $dbu)}]
  set tiles {}
  foreach box $boxes {
    lassign $box left bottom right top
    for {set x $left} {$x < $right} {incr x $tile} {
      for {set y $bottom} {$y < $top} {incr y $tile} {
        lappend tiles [list $x $y [expr {min($x + $tile, $right)}] [expr {min($y + $tile, $top)}]]
      }
    }
  }
  return $tiles
}

# The checker misses markers in a small box. On ORFS's asap7 gcd after the stock flow, a
# corner spacing and four end-of-line markers that a check of the whole die reports were
# found only in boxes of 14 um and more. Each tile is therefore checked in a box that is
# larger by check_halo on every side, and only markers that touch the tile count. With 4 um
# tiles and a halo of 5 um or more, the tiles gave exactly the markers of the whole die.
proc check_box {tile dbu} {
  set halo [expr {round($::check_halo * $dbu)}]
  lassign $tile left bottom right top
  return [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
}

# The tiles are dealt out to ECO_ROUTE_CHECKS sessions side by side, which share the
# threads. The result is a list of {tile markers}, one for each tile.
proc run_checks {name odb tiles dbu} {
  if {[llength $tiles] == 0} {
    error "ECO route, $name: no tile to check"
  }
  set boxes {}
  set tile_of {}
  foreach tile $tiles {
    set box [check_box $tile $dbu]
    lappend boxes $box
    dict set tile_of $box $tile
  }
  set sessions [expr {min($::check_sessions, [llength $boxes])}]
  set threads [expr {max(1, $::env(NUM_CORES) / $sessions)}]
  set channels {}
  for {set session 0} {$session < $sessions} {incr session} {
    set boxes_file $::work/${name}_$session.boxes
    set handle [open $boxes_file w]
    for {set index $session} {$index < [llength $boxes]} {incr index $sessions} {
      puts $handle [lindex $boxes $index]
    }
    close $handle
    set ::env(ECO_CHECK_ODB) $odb
    set ::env(ECO_CHECK_BOXES) $boxes_file
    set ::env(ECO_CHECK_REPORT) $::work/${name}_$session.rpt
    set log $::env(LOG_DIR)/${::stem}_${name}_$session.log
    lappend channels $session [open "|[session_command eco_check.tcl $log $threads]" w] $log
  }
  set failed {}
  set peaks {}
  foreach {session channel log} $channels {
    if {[catch {close $channel} message]} {
      lappend failed "session $session: $message"
    }
    if {[regexp {peak memory ([0-9.]+) GB} [read_file $log] -> peak]} {
      lappend peaks $peak
    }
  }
  if {[llength $failed] > 0} {
    error "ECO route, $name: the checker failed ([join $failed {; }]), see $::env(LOG_DIR)"
  }
  set result {}
  set checked 0
  for {set session 0} {$session < $sessions} {incr session} {
    set report $::work/${name}_$session.rpt
    set text [read_file $report]
    if {![regexp {\nchecked boxes (\d+)\n?$} $text -> count]} {
      error "ECO route, $name: $report does not end with its count of boxes"
    }
    incr checked $count
    set sections [regexp -all -inline -indices -line {^box .*$} $text]
    if {[llength $sections] != $count} {
      error "ECO route, $name: $report names [llength $sections] of its $count boxes"
    }
    lappend sections [list [string first "\nchecked boxes" $text] -]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sections $index] start end
      set next [lindex $sections [expr {$index + 1}] 0]
      set box [lrange [string range $text $start $end] 1 4]
      if {![dict exists $tile_of $box]} {
        error "ECO route, $name: $report names a box that was not asked for ($box)"
      }
      set tile [dict get $tile_of $box]
      set markers {}
      foreach marker [parse_markers [string range $text $end $next] $dbu $report] {
        if {[overlap [lindex $marker 2] $tile]} {
          lappend markers $marker
        }
      }
      lappend result $tile $markers
    }
  }
  if {$checked != [llength $boxes]} {
    error "ECO route, $name: the checker covered $checked of [llength $boxes] boxes"
  }
  return [list $result $peaks]
}

proc available_memory {} {
  regexp {MemAvailable:\s+(\d+) kB} [read_file /proc/meminfo] -> available
  return [expr {$available / 1e6}]
}

# PASSES
# The first pass routes the open nets with every other net held as a special net. The
# router does not check every rule against a special net's wires, nor between two of them,
# so the checker runs in fresh sessions after each pass that the router leaves clean,
# around every net that the passes have routed or moved. Each violation that remains, of
# the router or of the checker, frees its nets and every net with a shape in a window
# around it for every later pass, the window doubling from pass to pass. Freed nets, and
# the nets that a pass has routed or moved, are ordinary routed nets in every later pass,
# so the router checks them with every rule and moves them where it must.
set free_nets {}
set windows {}
set rerouted {}
set repeated {}
set changed {}
set pass_input $input
set summary {}
set whole_done 0
set windowed 0
set acted {}
set reference_found {}
set scratch {}
set redrawn {}
for {set pass 1} {1} {incr pass} {
  # When the passes run out, the whole design is routed in one process with no net held. On
  # 8 threads that took 43.7 GB, so it starts only with ECO_ROUTE_FALLBACK_GB available, and
  # windowed passes follow it if it leaves a violation.
  set whole [expr {$windowed >= $passes}]
  if {$whole} {
    set available [available_memory]
    if {$whole_done || $available < $fallback_memory} {
      set handle [open $summary_file w]
      puts $handle [join $summary \n]
      puts $handle "left after pass [expr {$pass - 1}]: $remaining"
      foreach marker $acted {
        puts $handle "  [marker_text $marker]"
      }
      close $handle
      if {$whole_done} {
        error "ECO route: $remaining after the route of the whole design and the passes after it, see $summary_file"
      }
      error [format "ECO route: %s after pass %d, and the route of the whole design needs %s GB, with %.1f GB available; see %s" \
        $remaining [expr {$pass - 1}] $fallback_memory $available $summary_file]
    }
    set whole_done 1
    set windowed 0
    set pass_input $input
    set free_nets {}
    set windows {}
    set rerouted {}
    set repeated {}
    set changed {}
  }

  set free_file $work/free_$pass.txt
  set handle [open $free_file w]
  foreach name [dict keys [dict merge $free_nets $changed]] {
    puts $handle [list net $name]
  }
  foreach window $windows {
    puts $handle [list window {*}$window]
  }
  foreach name [dict keys $rerouted] {
    puts $handle [list term $name]
  }
  close $handle
  set rerouted {}

  set pass_output $work/pass_$pass.odb
  set result_file $work/pass_$pass.txt
  set settings [list ECO_PASS pass$pass ECO_PASS_INPUT $pass_input ECO_PASS_OUTPUT $pass_output \
    ECO_PASS_FREE $free_file ECO_PASS_RESULT $result_file ECO_PASS_DRC $::env(REPORTS_DIR)/${stem}_drc_$pass.rpt \
    ECO_PASS_ANTENNAS $::env(REPORTS_DIR)/${stem}_antennas_$pass.log ECO_PASS_HOLD [expr {!$whole}] \
    ECO_PASS_ITERATIONS [expr {$whole ? 64 : $iterations}]]
  set log $::env(LOG_DIR)/${stem}_pass_$pass.log

  # The router can stop with DRT-1231 on a pin without an access point, on a net that the
  # ECO did not touch. The nets named in those lines lose their wires and the pass runs again.
  for {set attempt 1} {1} {incr attempt} {
    lassign [run_session eco_route_pass.tcl $log $settings] failed message text seconds
    if {!$failed} break
    set lines [regexp -all -inline -line {^.*DRT-1231.*$} $text]
    if {[llength $lines] == 0 || $attempt == 3} {
      error "ECO route, pass $pass: the pass failed ($message), see $log"
    }
    set handle [open $free_file a]
    foreach line $lines {
      foreach word [split $line " "] {
        puts $handle [list term [string trim $word ".,:;()'\""]]
      }
    }
    close $handle
  }
  set result [read_result $result_file]
  set dbu [dict get $result dbu]
  set router [read_markers $::env(REPORTS_DIR)/${stem}_drc_$pass.rpt $dbu]
  if {[llength $router] != [dict get $result router]} {
    error "ECO route, pass $pass: the router reported [dict get $result router] violations, its report holds [llength $router]"
  }
  dict for {name box} [dict get $result nets] {
    dict set changed $name $box
  }

  # CHECKS
  # A marker counts unless the routed design that the edit started from
  # (ECO_ROUTE_REFERENCE) has the same one in the same tile, or it lies within its net's own
  # metal (flow/eco_check.tcl).
  set acted $router
  set candidates {}
  set tiles {}
  set before 0
  set inside 0
  set check_peaks {}
  set check_seconds 0
  if {[llength $router] == 0 && [dict size $changed] > 0} {
    set start [clock seconds]
    set tiles [check_tiles $changed $dbu]
    lassign [run_checks check_$pass $pass_output $tiles $dbu] found check_peaks
    set unique {}
    set suspects {}
    foreach {tile markers} $found {
      foreach marker $markers {
        dict set unique [lindex $marker 0] $marker
        if {![lindex $marker 3]} {
          dict lappend suspects $tile [lindex $marker 0]
        }
      }
    }
    set candidates [dict values $unique]
    # The reference does not change from pass to pass, so each tile of it is checked once.
    set unchecked {}
    foreach tile [dict keys $suspects] {
      if {![dict exists $reference_found $tile]} {
        lappend unchecked $tile
      }
    }
    if {[llength $unchecked] > 0} {
      lassign [run_checks reference_$pass $reference $unchecked $dbu] found_before peaks
      lappend check_peaks {*}$peaks
      foreach {tile markers} $found_before {
        dict set reference_found $tile $markers
      }
    }
    set known {}
    dict for {tile keys} $suspects {
      foreach marker [dict get $reference_found $tile] {
        if {[lindex $marker 0] in $keys} {
          dict set known [lindex $marker 0] 1
        }
      }
    }
    foreach marker $candidates {
      if {[lindex $marker 3]} {
        incr inside
      } elseif {[dict exists $known [lindex $marker 0]]} {
        incr before
      } else {
        lappend acted $marker
      }
    }
    set check_seconds [expr {[clock seconds] - $start}]
  }

  set counts [join [iteration_counts $text] " -> "]
  if {$counts eq ""} {
    set counts "not run"
  }
  set antennas [dict get $result antennas]
  if {$antennas < 0} {
    set antennas "not checked"
  }
  set check_peak [expr {[llength $check_peaks] > 0 ? [tcl::mathfunc::max {*}$check_peaks] : 0.0}]
  set line [format "pass %d (%s): %d nets routed or moved, router %s, %d router violations, checker %d markers in %d tiles (%d of them in the reference, %d inside their own metal), antenna violations %s, %d open, route %d s, peak %s GB, checks %d s, peak %.1f GB" \
    $pass [expr {$whole ? "whole design" : "held nets"}] [dict size [dict get $result nets]] $counts \
    [llength $router] [llength $candidates] [llength $tiles] $before $inside $antennas [dict get $result open] \
    $seconds [dict get $result peak] $check_seconds $check_peak]
  utl::info FLW 182 "ECO route, $line"
  lappend summary $line
  foreach marker $acted {
    utl::info FLW 183 "ECO route, pass $pass: [marker_text $marker]"
  }
  if {$pass_input ne $input} {
    file delete $pass_input
  }
  set pass_input $pass_output
  incr windowed

  # REDRAWN MARKERS
  # A checker marker whose nets this pass routed from scratch, and which the router drew again
  # in the same place with no violation of its own, is one that the router takes as legal. The
  # passes cannot move it, so it ends them; it is listed in the summary and left to the
  # sign-off's routing check, which judges the finished layout.
  set redrawn {}
  if {[llength $router] == 0} {
    set kept {}
    foreach marker $acted {
      if {[dict exists $scratch [lindex $marker 0]]} {
        lappend redrawn $marker
      } else {
        lappend kept $marker
      }
    }
    set acted $kept
  }
  foreach marker $redrawn {
    utl::warn FLW 184 "ECO route, pass $pass: drawn again after its nets were routed from scratch, left to the sign-off's routing check: [marker_text $marker]"
  }

  if {[llength $acted] == 0 && [dict get $result open] == 0 && [dict get $result antennas] == 0} break
  set remaining [format "%d violations, %d open nets, antenna violations %s" [llength $acted] \
    [dict get $result open] $antennas]

  # NEXT WINDOWS
  # The router passes some markers within one net, or between two of its own wires, that
  # its checker reports (a spacing and end-of-line keep-out on M2 within one net, on ORFS's
  # asap7 gcd). A marker that a pass leaves again has its nets rerouted from scratch. Where
  # the router draws the same wires again, the passes run out and the route stops.
  # The router leaves no violation of its own at a checker marker, so freeing the marker's
  # nets alone changes nothing there (the development build's second pass moved no net): a
  # checker marker has its nets routed from scratch in the next pass at once.
  set margin [expr {round($first_margin * (2 ** ($windowed - 1)) * $dbu)}]
  set scratch {}
  foreach marker $acted {
    lassign $marker key sources box
    set checker [expr {[llength $router] == 0}]
    if {$checker} {
      dict set scratch $key 1
    }
    foreach name [marker_nets $sources] {
      dict set free_nets $name 1
      if {$checker || [dict exists $repeated $key]} {
        dict set rerouted $name 1
      }
    }
    dict incr repeated $key
    lassign $box left bottom right top
    lappend windows [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
  }
}

# FILL AND SUPPLIES
set log $::env(LOG_DIR)/${stem}_finish.log
lassign [run_session eco_route_finish.tcl $log [list ECO_FINISH_INPUT $pass_input ECO_FINISH_OUTPUT $output \
  ECO_FINISH_ANTENNAS $::env(REPORTS_DIR)/${stem}_antennas.log]] failed message text seconds
if {$failed} {
  error "ECO route: the last session failed ($message), see $log"
}
if {![file exists $output]} {
  error "ECO route: $output was not written"
}
if {$pass_input ne $input} {
  file delete $pass_input
}

lappend summary "fill and supplies: $seconds s"
if {[llength $redrawn] > 0} {
  lappend summary "left to the sign-off's routing check, drawn again by the router after a route from scratch: [llength $redrawn]"
  foreach marker $redrawn {
    lappend summary "  [marker_text $marker]"
  }
}
set handle [open $summary_file w]
puts $handle [join $summary \n]
close $handle
utl::info FLW 181 "ECO route: converged after $pass passes, [expr {[clock seconds] - $stage_start}] s"
