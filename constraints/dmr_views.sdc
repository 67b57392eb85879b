# Constraints for writing the timing models. write_timing_model folds port drivers and
# loads into the arcs, so they are left out, as are the budgets, uncertainty and derates
# that the top applies itself.

# CLOCK
create_clock -name clk -period 943 [get_ports clk]

# MODE
set_case_analysis 0 [get_ports scan_enable]

# INPUT SLEW
# Setup and hold in the models are single values, taken at this input slew.
set_input_transition 30 [get_ports {west_* rst result_ready scan_in[*]}]
