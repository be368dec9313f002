# CLOCKS
# The tester drives one scan clock into all three clock pins.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_disp clk_fab}]

set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Every flop shifts, the clock gates pass the clock through their test enables and the macros
# are idle.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_disp clk_fab}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file macros have a typical view only, so they get twice the derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Port budgets count from the mean clock arrival at the chain registers
source /opt/signoff/sdc.tcl

# SCAN PORTS
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# The tester holds the functional inputs and ignores the functional outputs while it shifts, so
# these ports get a bound of one scan period instead of a budget, and hold does not apply.
set held_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_in* scan_en}]]
set_max_delay 10000 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# The functional outputs are bounded alike
set ignored_outputs [delete_from_list [all_outputs] [get_ports scan_out*]]
set_max_delay 10000 -ignore_clock_latency -to $ignored_outputs
set_false_path -hold -to $ignored_outputs
