source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/common.tcl

# INPUTS
set report_file $::env(REPORTS_DIR)/eco_rate.rpt
set except_file $::env(REPORTS_DIR)/eco_rate_except.txt
set inputs [list $::env(ECO_ODB) $::env(DMR_SDC) $::env(ECO_BASE_NETLIST) $::env(ECO_PATCHED_NETLIST)]
foreach corner $::env(CORNERS) {
  lappend inputs $::env(ECO_[string toupper $corner]_SPEF)
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    error "ECO input $file is missing or empty"
  }
}

# LOAD
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The database escapes the brackets of register names, the netlists don't.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc layout_instance {name} {
  if {![dict exists $::instances $name]} {
    error "ECO: no instance $name in the layout"
  }
  return [dict get $::instances $name]
}

# DIFFERENCE
# The netlist comparison reads the layout's cell names, since a net of the base is taken
# from the layout only where its driver still stands there.
set layout_cells $::env(OBJECTS_DIR)/eco_layout_cells.txt
set handle [open $layout_cells w]
dict for {name inst} $instances {
  puts $handle "$name [[$inst getMaster] getName]"
}
close $handle
# ECO_PATCH names a patch that an earlier run wrote, for a rerun of the edit alone.
if {[info exists ::env(ECO_PATCH)]} {
  set patch_file $::env(ECO_PATCH)
} else {
  set patch_file $::env(OBJECTS_DIR)/eco_patch.tcl
  file delete $patch_file
  exec python3 $eco_dir/netlist_diff.py --base $::env(ECO_BASE_NETLIST) --patched $::env(ECO_PATCHED_NETLIST) \
    --liberty-dir $::env(PLATFORM_DIR)/lib/NLDM --work $::env(OBJECTS_DIR)/eco_diff --patch $patch_file \
    --layout-cells $layout_cells --timeout [expr {[info exists ::env(ECO_PROOF_TIMEOUT)] ? $::env(ECO_PROOF_TIMEOUT) : 3600}] \
    >@ stdout 2>@ stderr
}
source $patch_file
utl::info FLW 200 "netlist difference: $eco_summary"

# TIMING BEFORE
# The SDC is read between two reads of the SPEF, since its set_load would otherwise stay
# untimed on the port nets.
set base_spef [dict create]
foreach corner $::env(CORNERS) {
  dict set base_spef $corner $::env(ECO_[string toupper $corner]_SPEF)
}
read_corners $base_spef
set ::clock_tree_built 1
source $::env(DMR_SDC)
set_propagated_clock [all_clocks]
read_corners $base_spef
report_corners "before ECO"

# SCAN CHAINS
# Each chain is traced from its scan input through buffers and inverters, as the scan check
# does. Every flop gets its chain.
proc scan_next {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[scan_next [$output getNet] [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  return $found
}

# Lengths and whether each chain inverts, as two lists.
proc trace_chains {} {
  set ::chain_of [dict create]
  set lengths {}
  set inverting {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set parity 0
    while {1} {
      set next [scan_next $net 0]
      if {[llength $next] != 1} {
        error "ECO: scan chain $chain forks or ends open after $length flops"
      }
      lassign [lindex $next 0] kind object inversions
      set parity [expr {($parity + $inversions) % 2}]
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          error "ECO: scan chain $chain ends on [$object getName]"
        }
        break
      }
      # SDFH has only QN, so each flop inverts.
      set parity [expr {1 - $parity}]
      dict set ::chain_of $object $chain
      incr length
      set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
    lappend inverting $parity
  }
  return [list $lengths $inverting]
}

lassign [trace_chains] lengths_before parity_before
set flops_before 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops_before }
}
if {[tcl::mathop::+ {*}$lengths_before] != $flops_before} {
  error "ECO: the chains hold [tcl::mathop::+ {*}$lengths_before] of $flops_before scan flops"
}
utl::info FLW 203 "scan chains before ECO: lengths $lengths_before, inverting $parity_before"

# EDIT SESSION
# Fill comes out for the edit and goes back in the route stage, so it is not counted.
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set routed_before [routed_nets]
global_route -start_incremental
est::set_parasitics_src placement
set rewired_nets {}

# Clock wires are estimated on M5, as in the flow's clock tree stage.
set_wire_rc -clock -layer M5

set new_cells {}
set old_nets {}
set patch_nets [dict create]
set new_registers [dict create]

proc make_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO: net $name exists already"
  }
  return $net
}

# Names keep their brackets escaped in the database, as the flow's own register names do.
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc make_instance {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  if {[dict exists $::instances $name]} {
    error "ECO: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master [layout_name $name]]
  dict set ::instances $name $inst
  lappend ::new_cells $inst
  return $inst
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [make_net $name]
    $iterm connect $net
  }
  return $net
}

# A net of the patch: an existing register, port, macro pin or base net, a constant, or a
# net of the copied cells.
set name_count 0
proc source_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    register {
      set inst [layout_instance [lindex $reference 1]]
      return [output_net [$inst findITerm QN] "[$inst getName]_qn"]
    }
    new {
      set inst [dict get $::new_registers [lindex $reference 1]]
      return [[$inst findITerm QN] getNet]
    }
    port {
      set net [[$::block findBTerm [lindex $reference 1]] getNet]
      # An input port with a buffer is read behind it.
      set iterms [$net getITerms]
      if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $iterms 0] getInst] getFirstOutput] getNet]
      }
      return $net
    }
    macro {
      set inst [layout_instance [lindex $reference 1]]
      return [output_net [$inst findITerm [lindex $reference 2]] "[$inst getName]_[lindex $reference 2]"]
    }
    anchor {
      set inst [layout_instance [lindex $reference 1]]
      return [output_net [$inst findITerm [lindex $reference 2]] "eco_rate_anchor_[incr ::name_count]"]
    }
    constant {
      set master [expr {[lindex $reference 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [make_instance $master "eco_rate_tie_[incr ::name_count]"]
      set net [make_net "eco_rate_tie_net_$::name_count"]
      [$tie getFirstOutput] connect $net
      return $net
    }
    net {
      set key [lindex $reference 1]
      if {![dict exists $::patch_nets $key]} {
        dict set ::patch_nets $key [make_net "eco_rate_net_$key"]
      }
      return [dict get $::patch_nets $key]
    }
  }
  error "ECO: unknown reference $reference"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The pin at the head of the buffers that feed only this pin (hold and port buffers), so
# that a new source keeps their delay.
proc input_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return $iterm
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $iterm
    }
    set iterm [$driver getFirstInput]
  }
}

proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    lappend ::old_nets $old
    lappend ::rewired_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::rewired_nets [$net getName]
}

# NEW REGISTERS
# Each becomes the scan flop of its drive, as the flow's scan swap does.
foreach entry $eco_new_registers {
  lassign $entry name master source clock registers
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "ECO: no scan twin for $name ($master)"
  }
  set inst [make_instance SDFHx${drive}_ASAP7_75t_$flavour $name]
  dict set new_registers $name $inst
  [$inst findITerm QN] connect [make_net "eco_rate_q_[llength $new_cells]"]
}

# COPIED CELLS
set copied [dict create]
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [make_instance $master "eco_rate_[string trim $name _]"]
  dict set copied $inst 1
  foreach {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master has no pin $pin"
    }
    $iterm connect [source_net $reference]
  }
}
foreach entry $eco_new_registers {
  lassign $entry name master source
  [[dict get $new_registers $name] findITerm D] connect [source_net $source]
}

# CHANGED POINTS
# A changed clock gate enable goes to every copy that the clock tree stage made of that gate,
# which are found from the base registers that it clocks.
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver getFirstInput] getNet]
  }
  return ""
}

proc enable_source {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver getFirstInput] getNet]
  }
}

proc domain_gates {registers} {
  set found {}
  foreach name $registers {
    set gate [clock_driver [layout_instance $name]]
    if {$gate eq ""} {
      error "ECO: $name has no clock gate in the layout"
    }
    dict set found [enable_source $gate] 1
  }
  if {[dict size $found] != 1} {
    error "ECO: the registers of one clock gate sit under [dict size $found] enables in the layout"
  }
  set enable [lindex [dict keys $found] 0]
  set gates {}
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst findITerm ENA] ne "NULL" \
        && [[$inst findITerm ENA] getNet] ne "NULL" && [enable_source $inst] eq $enable} {
      lappend gates $inst
    }
  }
  return $gates
}

set clock_moves {}
foreach entry $eco_changed {
  set kind [lindex $entry 0]
  switch $kind {
    register {
      lassign $entry kind name pin reference
      rewire [input_head [[layout_instance $name] findITerm D]] [source_net $reference]
    }
    gate {
      lassign $entry kind name pin reference registers
      set net [source_net $reference]
      set gates [expr {[llength $registers] ? [domain_gates $registers] : [list [layout_instance $name]]}]
      foreach gate $gates {
        rewire [$gate findITerm $pin] $net
      }
    }
    macro {
      lassign $entry kind name pin reference
      rewire [input_head [[layout_instance $name] findITerm $pin]] [source_net $reference]
    }
    port {
      lassign $entry kind name unused reference
      set bterm [$block findBTerm $name]
      set net [$bterm getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver ne "" && [is_buffer $driver] && [llength [$net getITerms]] == 1} {
        rewire [input_head [$driver getFirstInput]] [source_net $reference]
      } else {
        error "ECO: output port $name has no port buffer to rewire"
      }
    }
    clock {
      lassign $entry kind name clock registers
      lappend clock_moves [list [layout_instance $name] $clock $registers]
    }
  }
}

# SWEEP
# Base cells that drive nothing after the rewiring go, and then the cells that fed only them.
proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

set swept {}
set destroyed [dict create]
proc sweep {} {
  while {[llength $::old_nets]} {
    set net [lindex $::old_nets 0]
    set ::old_nets [lrange $::old_nets 1 end]
    if {[dict exists $::destroyed $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict set ::destroyed $net 1
        odb::dbNet_destroy $net
      }
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]] || [has_loads $driver]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend ::old_nets $input
        lappend ::rewired_nets [$input getName]
      }
    }
    if {[lsearch -exact $::new_cells $driver] >= 0} {
      error "ECO: new cell [$driver getName] drives nothing"
    }
    lappend ::swept [string map {\\ {}} [$driver getName]]
    dict unset ::instances [string map {\\ {}} [$driver getName]]
    odb::dbInst_destroy $driver
    dict set ::destroyed $net 1
    odb::dbNet_destroy $net
  }
}
sweep

# REMOVED REGISTERS
# The scan path steps over a removed flop, which shortens its chain by one. This follows the
# sweep, so that only the scan path is left on the flop's output.
set removed_per_chain [lrepeat 8 0]
foreach name $eco_removed_registers {
  set inst [layout_instance $name]
  set chain [dict get $chain_of $inst]
  lset removed_per_chain $chain [expr {[lindex $removed_per_chain $chain] + 1}]
  set scan_net [[$inst findITerm SI] getNet]
  set out [[$inst findITerm QN] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {!([string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI") && ![regexp {^(BUF|HB|INV)} $master]} {
      error "ECO: removed register $name still drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm disconnect
    $iterm connect $scan_net
  }
  foreach bterm [$out getBTerms] {
    $bterm disconnect
    $bterm connect $scan_net
  }
  lappend rewired_nets [$scan_net getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} { lappend old_nets [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  dict set destroyed $out 1
  odb::dbNet_destroy $out
  dict unset instances $name
}
sweep

# PLACEMENT
# A new cell starts at the centre of the placed cells that it connects to, over nets of
# up to 32 pins, so that the scan enable and wide nets don't pull it. Cells that reach only
# other new cells take the centre of those in later passes.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 32} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend found [$other getInst] }
    }
  }
  return $found
}

set placed [dict create]
foreach inst $new_cells { dict set placed $inst 0 }
for {set pass 0} {$pass < 20} {incr pass} {
  set moved 0
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $placed $other] && ![dict get $placed $other]} continue
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $inst setPlacementStatus PLACED
    if {![dict get $placed $inst]} { incr moved }
    dict set placed $inst 1
  }
  if {$moved == 0 && $pass > 2} break
}
foreach inst $new_cells {
  if {![dict get $placed $inst]} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

legalize $new_cells

# CLOCKS
# A new register takes the nearest leaf of its own clock branch: leaves of the ungated tree
# for a plain register, else the leaves under the copies of its clock gate.
proc leaf_nets {roots} {
  set leaves [dict create]
  set nets $roots
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst getFirstOutput] getNet]
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend leaves $net $inst
        }
      }
    }
    set nets $next
  }
  return $leaves
}

# A leaf takes new flops only up to leaf_limit sinks, a few over the tree builder's
# clusters of 16, so that its slew and delay stay near those of the other leaves.
set leaf_limit 20 ;# sinks
set leaf_added [dict create]

proc nearest_leaf {inst leaves} {
  lassign [$inst getLocation] x y
  set best ""
  dict for {net sinks} $leaves {
    set added [expr {[dict exists $::leaf_added $net] ? [dict get $::leaf_added $net] : 0}]
    if {[llength $sinks] + $added >= $::leaf_limit} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign [$sink getLocation] sink_x sink_y
      set sum_x [expr {$sum_x + $sink_x}]
      set sum_y [expr {$sum_y + $sink_y}]
    }
    set distance [expr {abs($sum_x / [llength $sinks] - $x) + abs($sum_y / [llength $sinks] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no clock leaf with room for [$inst getName]"
  }
  dict incr ::leaf_added $best
  return $best
}

set ungated [leaf_nets [list [[$block findBTerm clk] getNet]]]
set branch_leaves [dict create]
proc branch {clock registers} {
  if {$clock eq "clk"} {
    return $::ungated
  }
  if {![dict exists $::branch_leaves $clock]} {
    set roots {}
    foreach gate [domain_gates $registers] {
      lappend roots [[$gate findITerm GCLK] getNet]
    }
    dict set ::branch_leaves $clock [leaf_nets $roots]
  }
  return [dict get $::branch_leaves $clock]
}

set clocked {}
foreach entry $eco_new_registers {
  lassign $entry name master source clock registers
  set inst [dict get $new_registers $name]
  set leaf [nearest_leaf $inst [branch $clock $registers]]
  [$inst findITerm CLK] connect $leaf
  lappend clocked [list $inst $leaf]
}
foreach move $clock_moves {
  lassign $move inst clock registers
  rewire [$inst findITerm CLK] [nearest_leaf $inst [branch $clock $registers]]
}
utl::info FLW 217 "[llength $clocked] new flops on [dict size $leaf_added] clock leaves"

# SCAN STITCH
# New flops go into the chains in pairs, so that a chain keeps its parity. A pair is put
# between two neighbouring flops on the same clock leaf where there is one, so that the
# shift path sees no skew between branches, else at the nearest link.
set links {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $chain_of $inst]} continue
  set out [[$inst findITerm QN] getNet]
  foreach iterm [$out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend links [list $inst $iterm]
    }
  }
}

proc best_link {inst leaf chains} {
  lassign [$inst getLocation] x y
  set best ""
  foreach link $::links {
    lassign $link from iterm
    if {[llength $chains] && [dict get $::chain_of $from] ni $chains} continue
    lassign [$from getLocation] from_x from_y
    set distance [expr {abs($from_x - $x) + abs($from_y - $y)}]
    if {[[$from findITerm CLK] getNet] ne $leaf || [[[$iterm getInst] findITerm CLK] getNet] ne $leaf} {
      set distance [expr {$distance + 1e9}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $link
      set best_distance $distance
    }
  }
  return $best
}

# Flops of one leaf are paired first, then those left over, in order of place.
set by_leaf [dict create]
foreach item $clocked {
  lassign $item inst leaf
  dict lappend by_leaf $leaf $inst
}
proc by_place {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}
set groups {}
set singles {}
dict for {leaf members} $by_leaf {
  set sorted [lsort -command by_place $members]
  while {[llength $sorted] >= 2} {
    lappend groups [lrange $sorted 0 1]
    set sorted [lrange $sorted 2 end]
  }
  lappend singles {*}$sorted
}
while {[llength $singles] >= 2} {
  lappend groups [lrange $singles 0 1]
  set singles [lrange $singles 2 end]
}

set added_per_chain [lrepeat 8 0]
proc insert_group {group chains} {
  set first [lindex $group 0]
  set link [best_link $first [[$first findITerm CLK] getNet] $chains]
  if {$link eq ""} {
    set link [best_link $first [[$first findITerm CLK] getNet] {}]
  }
  if {$link eq ""} {
    error "ECO: no scan link for [$first getName]"
  }
  lassign $link from iterm
  set chain [dict get $::chain_of $from]
  set net [[$from findITerm QN] getNet]
  foreach inst $group {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    dict set ::chain_of $inst $chain
  }
  $iterm disconnect
  $iterm connect $net
  lappend ::rewired_nets [[[$from findITerm QN] getNet] getName]
  set index [lsearch -exact $::links $link]
  set ::links [lreplace $::links $index $index [list [lindex $group end] $iterm]]
  lset ::added_per_chain $chain [expr {[lindex $::added_per_chain $chain] + [llength $group]}]
}
foreach group $groups {
  insert_group $group {}
}

# A flop left over goes to a chain that lost an odd number of flops, whose parity it
# then restores.
foreach inst $singles {
  set odd {}
  for {set chain 0} {$chain < 8} {incr chain} {
    if {([lindex $removed_per_chain $chain] + [lindex $added_per_chain $chain]) % 2} { lappend odd $chain }
  }
  insert_group [list $inst] $odd
}

# SCAN ENABLE
# A new flop takes the scan enable of the nearest base flop, behind the same buffers.
set flop_grid [dict create]
set bin [expr {10 * $dbu}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $start_cells [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend flop_grid [expr {$x / $bin}],[expr {$y / $bin}] $inst
}
foreach item $clocked {
  set inst [lindex $item 0]
  lassign [$inst getLocation] x y
  set best ""
  for {set reach 0} {$best eq "" && $reach < 40} {incr reach} {
    for {set column [expr {$x / $bin - $reach}]} {$column <= $x / $bin + $reach} {incr column} {
      for {set row [expr {$y / $bin - $reach}]} {$row <= $y / $bin + $reach} {incr row} {
        if {![dict exists $flop_grid $column,$row]} continue
        foreach other [dict get $flop_grid $column,$row] {
          lassign [$other getLocation] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no base flop near [$inst getName]"
  }
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}

# ISOLATION
# A start net that feeds several copied cells drives them through one buffer at their
# centre. Its base paths then see one pin instead of the patch's load, and the repair below
# may size and buffer the patch side, which is not held.
set isolation_loads 4
set isolation_index 0
foreach name [dict keys $routed_before] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $copied $inst]} continue
    lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lassign [$inst getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  if {[llength $loads] < $isolation_loads} continue
  set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
  incr isolation_index
  insert_buffer -buffer_cell $::env(ECO_ISOLATION_BUFFER) -load_pins $loads -location $location \
    -buffer_name eco_rate_isolation_$isolation_index -net_name eco_rate_isolation_net_$isolation_index
  set driver [lindex [sta::net_driver_pins [get_nets -of_objects [lindex $loads 0]]] 0]
  lappend new_cells [sta::sta_to_db_inst [$driver instance]]
}
utl::info FLW 215 "$isolation_index start nets feed the patch through an isolation buffer"

# CHANGED NETS
# Every net of a new cell, and every routed net whose pins are not those of the start.
proc changed_nets {} {
  set nets [dict create]
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  dict for {name pins} $::routed_before {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [net_pins $net] ne $pins} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

# TIMING REPAIR
# Only the patch is repaired. Setup is repaired to a margin that covers the difference
# between placement estimates and routed wires: on the first routed result the patch's worst
# path came out 13.4 ps under its estimate. A patch endpoint under the hold target at the
# fast corner gets a buffer in front of its pin, the target being the hold margin of the
# flow's global route. Each round is legalized and timed again.
set setup_target 25.0 ;# ps
set setup_margin 10.0 ;# ps, left to a path that takes a hold buffer
set hold_target 7.0 ;# ps
set hold_index 0
set changed_registers {}
foreach entry $eco_changed {
  if {[lindex $entry 0] eq "register"} {
    lappend changed_registers [layout_instance [lindex $entry 1]]
  }
}
time_with_estimates "after edits" $base_spef [changed_nets]
report_corners "after edits"
lassign [report_patch "after edits" $new_cells $changed_registers] setup hold
for {set round 1} {$round <= 4} {incr round} {
  set misses [hold_misses $new_cells $changed_registers $hold_target]
  if {$setup >= $setup_target && [llength $misses] == 0} break
  if {$setup < $setup_target} {
    repair_patch_setup $new_cells $changed_registers $setup_target 0
    set new_cells {}
    foreach inst [$block getInsts] {
      if {![dict exists $start_cells [$inst getName]]} {
        lappend new_cells $inst
      }
    }
    set misses [hold_misses $new_cells $changed_registers $hold_target]
  }
  lappend new_cells {*}[insert_hold_buffers $misses eco_rate_hold $setup_margin]
  legalize $new_cells
  time_with_estimates "after repair round $round" $base_spef [changed_nets]
  lassign [report_patch "after repair round $round" $new_cells $changed_registers] setup hold
}
report_corners "after repair"
if {$hold < $hold_target || $setup < $setup_target} {
  utl::warn FLW 209 [format "the patch leaves the edit with %.1f ps of setup and %.1f ps of hold slack" $setup $hold]
}

# PIN ACCESS
# A routed net with a shape on M1 or M2 over a new cell can block the cell's pin access. With
# such nets held, the first pass of the ECO route left shorts on M2 at new pins, and the
# windows that later passes opened around them took in clock nets whose new routes the
# checker then flagged. These nets lose their wires here and are routed with the patch.
# Clock nets stay as they are, since their routes set the tree's arrivals.
source $::env(DMR_ROOT)/flow/eco_wires.tcl
set access_bin [expr {2 * $dbu}]
set access_cells [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  for {set x [expr {[$box xMin] / $access_bin}]} {$x <= [$box xMax] / $access_bin} {incr x} {
    for {set y [expr {[$box yMin] / $access_bin}]} {$y <= [$box yMax] / $access_bin} {incr y} {
      dict lappend access_cells $x,$y $cell
    }
  }
}

proc over_new_cell {net} {
  foreach shape [wire_shapes [$net getWire]] {
    lassign [shape_extent $shape] left bottom right top layers
    if {"M1" ni $layers && "M2" ni $layers} continue
    for {set x [expr {$left / $::access_bin}]} {$x <= $right / $::access_bin} {incr x} {
      for {set y [expr {$bottom / $::access_bin}]} {$y <= $top / $::access_bin} {incr y} {
        if {![dict exists $::access_cells $x,$y]} continue
        foreach cell [dict get $::access_cells $x,$y] {
          lassign $cell cell_left cell_bottom cell_right cell_top
          if {$left < $cell_right && $right > $cell_left && $bottom < $cell_top && $top > $cell_bottom} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set access_freed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  if {[over_new_cell $net]} {
    odb::dbWire_destroy [$net getWire]
    incr access_freed
  }
}
utl::info FLW 218 "$access_freed routed nets over new cells lost their detailed wires"

# GLOBAL ROUTE
set removed [remove_changed_wires $routed_before]
utl::info FLW 210 "$removed routed nets changed their pins and lost their detailed wires"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_rate.rpt

# RESULT
# The nets without wires are routed by flow/eco_route.tcl, and eco/rate/timing.tcl reads its
# result. The patch list names the cells whose paths that step judges.
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_patch $::env(OBJECTS_DIR)/eco_rate_patch.txt $new_cells $changed_registers

# REPORT
set added {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $start_cells [$inst getName]] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
lassign [trace_chains] lengths_after parity_after

set report [open $report_file w]
puts $report "netlist difference: $eco_summary"
puts $report [format "cells added %d, cells removed %d, cells resized %d, nets changed %d" \
  [llength $added] [expr {[dict size $start_cells] - ([llength [$block getInsts]] - [llength $added])}] \
  $resized [llength [changed_nets]]]
puts $report [join $timing_lines \n]
puts $report [format "%-6s %8s %8s %8s %8s %10s %10s" chain before added removed after "inverts before" after]
for {set chain 0} {$chain < 8} {incr chain} {
  puts $report [format "%-6d %8d %8d %8d %8d %10s %10s" $chain [lindex $lengths_before $chain] \
    [lindex $added_per_chain $chain] [lindex $removed_per_chain $chain] [lindex $lengths_after $chain] \
    [expr {[lindex $parity_before $chain] ? "yes" : "no"}] [expr {[lindex $parity_after $chain] ? "yes" : "no"}]]
}
close $report

# FROZEN EXCEPTIONS
# Names that the sign-off's frozen comparison will report: start cells that are gone, and
# flops that are new to the clock tree.
set handle [open $except_file w]
foreach name [lsort $swept] {
  puts $handle "removed $name"
}
foreach name [lsort $eco_removed_registers] {
  puts $handle "removed $name"
}
foreach entry [lsort -index 0 $eco_new_registers] {
  puts $handle "added [lindex $entry 0]"
}
close $handle
