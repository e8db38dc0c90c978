# sad_tile constraints common to both modes (ps, fF)

# clk
create_clock -name clk -period $sdc_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The scan enable sets the mode: it selects scan data at every flop and opens
# every clock gate through its test enable.
set_case_analysis $sdc_scan_en [get_ports scan_en]

# port electrical
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $sdc_input_max $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $sdc_output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
