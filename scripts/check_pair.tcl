set analysis $::env(PAIR_ANALYSIS)
set work build/checks/pair
file mkdir $work

read_liberty $::env(PAIR_LIB)

# ABUTTED PAIR
# The east outputs of u_west and the west inputs of u_east share one net each, with no
# wire between them, as the abutted pins do.
set buses {fill_valid 1 fill_instance 3 fill_target 3 fill_address 8 fill_data 128 command_valid 1 command_data 32}
set netlist [open $work/dmr_pair.v w]
puts $netlist "module dmr_pair (clk);"
puts $netlist "  input clk;"
set west_connections {}
set east_connections {}
foreach {bus width} $buses {
  puts $netlist "  wire \[[expr {$width - 1}]:0\] chain_$bus;"
  lappend west_connections ".east_$bus\(chain_$bus\)"
  lappend east_connections ".west_$bus\(chain_$bus\)"
}
puts $netlist "  dmr u_west (.clk(clk), [join $west_connections {, }]);"
puts $netlist "  dmr u_east (.clk(clk), [join $east_connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $work/dmr_pair.v
link_design dmr_pair

# CONSTRAINTS
# One clock source drives both instances. With a propagated clock the views' arcs keep
# each instance's own clock arrival, which an ideal clock would take out of them.
create_clock -name clk -period 943 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# CHAINED PATHS
set side [expr {$analysis eq "setup" ? "max" : "min"}]
set worst 1e30
set paths 0
set unconstrained 0
set failing 0
foreach pin [get_pins u_east/west_*] {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts "[get_full_name $pin] has no $analysis check"
    incr unconstrained
    continue
  }
  incr paths
  if {$slack < 0} { incr failing }
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}

puts "CHECK pair_${analysis}_paths $paths"
puts "CHECK pair_${analysis}_unconstrained $unconstrained"
if {$paths == 0} {
  puts "check_pair: FAIL"
  exit 1
}
puts [format "CHECK pair_%s_slack_ps %.1f" $analysis $worst]
puts "CHECK pair_${analysis}_failing $failing"
report_checks -path_delay $side -to $worst_pin -format full_clock_expanded

if {$failing || $unconstrained} {
  puts "check_pair: FAIL"
  exit 1
}
puts "check_pair: PASS"
