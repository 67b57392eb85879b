# Worst slack of the port paths by port group, and of the scan_enable paths, for the
# integration notes. One corner and one mode a session:
#   PORTS_DB, PORTS_SPEF (the sign-off's extraction of that corner), PORTS_SDC, PORTS_CORNER
# Prints one line a figure:
#   port_slack MODE CORNER GROUP setup|hold SLACK_PS PATHS
# and, in the mode shift, the scan_enable paths to the scan flops' and clock gates' SE pins:
#   enable_slack MODE CORNER flops|gates setup|hold SLACK_PS PINS
# A group with no path, or a slack that does not read as a number, stops the script.
source [file dirname [info script]]/corner_libs.tcl

set corner $::env(PORTS_CORNER)
set sdc $::env(PORTS_SDC)
set mode [regsub {^dmr_} [file rootname [file tail $sdc]] {}]

# The parasitics come before the SDC, since the port budgets are set against the mean clock
# arrival at the port registers, which the SDC computes as it is read.
read_db $::env(PORTS_DB)
read_corner_libs $corner
read_spef $::env(PORTS_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The worst slack of the paths, with its start and end
proc worst {paths} {
  set worst ""
  set where ""
  foreach path_end $paths {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![string is double -strict $slack]} {
      error "port_slack: slack '$slack' is not a number"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path [$path_end path]
      set points [$path pins]
      set where "[get_full_name [lindex $points end]] to [get_full_name [$path_end pin]]"
    }
  }
  if {$worst eq ""} {
    error "port_slack: no path"
  }
  return [list $worst $where]
}

# Input groups are timed from their ports, output groups to them.
set groups {
  west     input  {west_*}
  east     output {east_*}
  ready    input  {result_ready}
  rst      input  {rst}
  scan_in  input  {scan_in*}
  result   output {result_valid result_data*}
  scan_out output {scan_out*}
}
foreach {group direction patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[get_ports $pattern]
  }
  if {[llength $ports] == 0} {
    error "port_slack: no port in group $group"
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    lassign [worst $paths] slack where
    puts [format "port_slack %s %s %s %s %.1f %d %s" $mode $corner $group $check $slack \
      [llength $paths] $where]
  }
}

if {$mode eq "shift"} {
  set flops {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops [get_pins [$inst getName]/SE]
    } elseif {[string match ICG* $master]} {
      lappend gates [get_pins [$inst getName]/SE]
    }
  }
  foreach {kind pins} [list flops $flops gates $gates] {
    if {[llength $pins] == 0} {
      error "port_slack: no SE pin of $kind"
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from [get_ports scan_enable] -to $pins -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1]
      lassign [worst $paths] slack where
      puts [format "enable_slack %s %s %s %s %.1f %d %s" $mode $corner $kind $check $slack \
        [llength $pins] $where]
    }
  }
}
