# CLOCK
create_clock -name clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift mode: scan enable held high, so every flop loads from its scan input.
set_case_analysis 1 [get_ports scan_enable]

source constraints/dmr_ports.sdc
