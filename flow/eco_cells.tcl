# CELL LOOKUP
# Cells are found through the timer. The database escapes the brackets of a timer name
# (u_chain.east_command_data\[0\]$_DFF_P_), so findInst on the timer's name returns NULL
# for every register. A name that the timer does not know stops the stage.
proc eco_object {kind name} {
  set objects [get_$kind -quiet $name]
  if {[llength $objects] != 1} {
    error "ECO: the timer knows [llength $objects] $kind named $name"
  }
  return [lindex $objects 0]
}

proc eco_cell {name} {
  return [eco_object cells $name]
}

proc eco_instance {name} {
  return [sta::sta_to_db_inst [eco_cell $name]]
}

proc eco_pin {name} {
  return [eco_object pins $name]
}

proc eco_net {name} {
  return [eco_object nets $name]
}

# FLAVOUR TWINS
# The L and SL flavour of a cell share one layout, so a swap between them leaves every wire
# and the SPEF valid.
proc twin_master {name flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem current] || $current eq $flavour} {
    return ""
  }
  set twin $stem$flavour
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# Clock tree cells are left to the clock step, since a swap there moves the insertion
# delay and skew of whole branches.
proc swappable {name} {
  set inst [eco_instance $name]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc master_name {name} {
  return [[[eco_instance $name] getMaster] getName]
}

proc swap_master {name master} {
  replace_cell [eco_cell $name] $master
  if {[string match *_SL $master]} {
    incr ::slvt_cells
  } else {
    incr ::slvt_cells -1
  }
}

# PATHS
# Cells of a path's data section, from the endpoint back to the launching register or port.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} break
    if {[get_property $pin is_register_clock]} break
    set cell [get_full_name [$pin instance]]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  return $cells
}

proc failing_paths {delay {margin 0}} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend paths [get_full_name [$path_end pin]] [path_cells $path_end]
  }
  return $paths
}

proc endpoint_slack {name delay} {
  return [get_property [eco_pin $name] slack_$delay]
}

# Worst slack over a cell's outputs, which covers every path through it.
proc output_slack {name delay} {
  set worst 1e30
  foreach pin [get_pins -of_objects [eco_cell $name]] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_$delay]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
