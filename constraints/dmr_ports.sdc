# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT GROUPS
set west_inputs [get_ports west_*]
set east_outputs [get_ports east_*]
set south_inputs [get_ports {rst result_ready scan_enable scan_in[*]}]
set south_outputs [get_ports {result_valid result_data[*] scan_out[*]}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $west_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $south_inputs
set_load 3 $west_inputs
set_load 3 $east_outputs
set_load 10 $south_inputs
set_load 10 $south_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West and east buses face an abutted twin
set_input_delay {*}$outside -max 330 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 330 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# Result stream, reset and scan on the south edge
set_input_delay {*}$outside -max 425 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 425 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs
