# CLOCK
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is left free here and timed as a south-edge input. Functional mode holds it
# low, so this is the only mode that times its net to the SE pin of every scan flop and the
# test enable of every clock gate. With the enable free, the shift paths and the functional
# D paths are both timed at the 4 ns period, which also covers a slow capture cycle.

source constraints/dmr_ports.sdc
