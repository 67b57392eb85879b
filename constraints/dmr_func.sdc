# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode: scan enable held low. Shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_enable]

source constraints/dmr_ports.sdc
