# CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is left free here, so the flow repairs the short scan paths for hold
# together with the functional paths. Sign-off holds it low in functional mode and times
# it in shift mode.

source constraints/dmr_ports.sdc

# SCAN ENABLE
# The enable is held low in functional mode and switches only between shifts, on the
# 4 ns shift clock, where sign-off times it. Its setup gets four cycles here, which is
# no looser than the shift mode, and its hold stays on the launch edge. The scan
# testbench asserts that the enable holds for at least four cycles around each change.
set_multicycle_path 4 -setup -from [get_ports scan_enable]
set_multicycle_path 3 -hold -from [get_ports scan_enable]
