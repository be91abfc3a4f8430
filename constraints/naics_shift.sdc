# ps and fF, as the ASAP7 Liberty
set shift_period 10000.0

# shift clock on the main clock port
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# the test clock multiplexer clocks the serving domain from clk, so every
# chain shifts on one clock
set_case_analysis 1 [get_ports scan_mode]
# scan enable holds every scan flip-flop on its scan input and opens the
# lane clock gates
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# on-chip variation, and the margin for SRAMs timed from typical views only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port on the shift clock
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
