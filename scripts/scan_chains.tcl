set input $::env(SCAN_INPUT)
set work $::env(SCAN_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

# LOAD
if {[string match *.odb $input]} {
  read_db $input
} else {
  # No Liberty is read here, so each master and each flavour's site would draw a message.
  suppress_message ORD 2011
  suppress_message ODB 394
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $input
  link_design dmr
}
set block [ord::get_db_block]

# Follows a net through buffers and inverters to the scan inputs and scan outputs that
# it reaches. Returns {kind object inversions} for each.
proc reached {net inversions} {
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
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master] || [string match INV* $master]} {
      set step [string match INV* $master]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reached [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# TRACE
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
puts "CHECK scan_flops $flops"

set table [open $work/chains.txt w]
set broken 0
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set parity 0
  set end "starts on no net"
  while {$net ne "NULL"} {
    set next [reached $net 0]
    if {[llength $next] == 0} {
      set end "is open after $length flops"
      break
    }
    if {[llength $next] > 1} {
      set end "forks after $length flops"
      break
    }
    lassign [lindex $next 0] kind object inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {$kind eq "port"} {
      set end "reaches [$object getName] after $length flops"
      break
    }

    # SDFH has only QN, so each stage inverts.
    incr length
    set parity [expr {1 - $parity}]
    if {$length > $flops} {
      set end "loops"
      break
    }
    set net [[$object findITerm QN] getNet]
  }

  # A broken chain goes to the simulation with length 0, which fails it there too.
  puts "CHECK scan_chain${chain}_length $length"
  if {$end ne "reaches scan_out\[$chain\] after $length flops" || $length == 0} {
    puts "chain $chain: scan_in\[$chain\] $end"
    incr broken
    set length 0
  }
  incr chained $length
  puts $table "$chain $length $parity"
}
close $table
puts "CHECK scan_flops_off_chain [expr {$flops - $chained}]"

# NETLIST FOR SIMULATION
# Physical-only cells (taps, fill, decap) have no model, so they are left out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $work/netlist.v

if {$broken || $flops == 0 || $chained != $flops} {
  puts "scan trace: FAIL"
  exit 1
}
puts "scan trace: PASS"
