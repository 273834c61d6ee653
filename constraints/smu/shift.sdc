# Top constraints, scan shift

# Every clock comes from the tester at the shift period.
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_axil -period $shift_period [get_ports clk_axil]
create_clock -name clk_pix -period $shift_period [get_ports clk_pix]
create_clock -name jtag_tck -period $shift_period [get_ports jtag_tck]

# uncertainty, 3% of each period for setup, rounded up to 0.1 ps
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {ceil(300.0 * $shift_period) / 10000}] $clock
  set_clock_uncertainty -hold 0.05 $clock
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan_en high, which opens every clock gate, and test_mode high,
# which holds every synchronized reset inactive.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
foreach clock {clk_core clk_axil clk_pix jtag_tck} {
  set at($clock) [at_mean_arrival $clock]
}

proc budget {clock direction ports} {
  global at shift_period
  set_${direction}_delay {*}$at($clock) -max [expr {0.5 * $shift_period}] $ports
  set_${direction}_delay {*}$at($clock) -min 0 $ports
}

# Chain 14 runs on clk_axil, chain 15 on clk_pix, and the others on clk_core.
budget clk_core input [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
budget clk_core output [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
budget clk_axil input [get_ports {scan_in[14]}]
budget clk_axil output [get_ports {scan_out[14]}]
budget clk_pix input [get_ports {scan_in[15]}]
budget clk_pix output [get_ports {scan_out[15]}]

# functional ports, each on the clock of its logic
budget clk_core input [get_ports {kp_valid kp_data* m_axis_tready}]
budget clk_core output [get_ports {kp_ready m_axis_*} -filter "direction == output"]
budget clk_pix input [get_ports pix_*]
budget clk_axil input [get_ports s_axil_* -filter "direction == input"]
budget clk_axil output [get_ports {s_axil_* irq} -filter "direction == output"]
budget jtag_tck input [get_ports {jtag_tms jtag_tdi}]

# TDO changes on the falling edge of TCK, so the tester has the quarter period
# after it, as in functional use. Half the period would leave it no time.
set_output_delay {*}$at(jtag_tck) -max [expr {0.25 * $shift_period}] [get_ports jtag_tdo]
set_output_delay {*}$at(jtag_tck) -min 0 [get_ports jtag_tdo]

# The resets are asserted asynchronously, so their pins keep a bound of one
# core period and no hold check, as in functional use.
set core_period 8.547
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_axil_n rst_pix_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n rst_pix_n jtag_trst_n}]

# Each chain stays in one domain, and the asynchronous crossings stay bounded
# as in functional use.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks jtag_tck]
