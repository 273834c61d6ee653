# Partition constraints, scan shift

# core clock from the tester, with 3% of its period for setup, rounded up to 0.1 ps
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {ceil(300.0 * $shift_period) / 10000}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# every port at half the shift period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max [expr {0.5 * $shift_period}] [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max [expr {0.5 * $shift_period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
