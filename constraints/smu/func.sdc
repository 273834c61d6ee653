# Top constraints, functional mode

# clocks
set core_period 8.547
set pix_period 25.641
set tck_period 40.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pix -period $pix_period [get_ports clk_pix]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

# The SoC divides clk_core by two for clk_axil with aligned rising edges, so
# clk_axil is a clock of its own pin and is timed together with clk_core.
set axil_period [expr {2 * $core_period}]
create_clock -name clk_axil -period $axil_period -waveform [list 0 $core_period] [get_ports clk_axil]

# uncertainty, 3% of each period for setup, rounded up to 0.1 ps
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {ceil(300.0 * [get_property $clock period]) / 10000}] $clock
  set_clock_uncertainty -hold 0.05 $clock
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift has its own mode, so scan_en and test_mode are held low here.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
foreach clock {clk_core clk_axil clk_pix jtag_tck} {
  set at($clock) [at_mean_arrival $clock]
}

proc budget {clock direction delay ports} {
  global at
  set_${direction}_delay {*}$at($clock) -max $delay $ports
  set_${direction}_delay {*}$at($clock) -min 0 $ports
}

# keypoint stream
budget clk_core input 5.6 [get_ports {kp_valid kp_data*}]
budget clk_core output 5.6 [get_ports kp_ready]

# pixel streams
budget clk_pix input [expr {0.45 * $pix_period}] [get_ports pix_*]

# match stream
budget clk_core input [expr {0.4 * $core_period}] [get_ports m_axis_tready]
budget clk_core output [expr {0.4 * $core_period}] [get_ports m_axis_* -filter "direction == output"]

# registers
budget clk_axil input [expr {0.5 * $axil_period}] [get_ports s_axil_* -filter "direction == input"]
budget clk_axil output [expr {0.5 * $axil_period}] [get_ports {s_axil_* irq} -filter "direction == output"]

# TDO changes on the falling edge of TCK, so the SoC keeps a quarter of the period.
budget jtag_tck input [expr {0.5 * $tck_period}] [get_ports {jtag_tms jtag_tdi}]
budget jtag_tck output [expr {0.25 * $tck_period}] [get_ports jtag_tdo]

# Scan ports are held low in functional use. Chain 14 runs on clk_axil,
# chain 15 on clk_pix, and the others on clk_core.
budget clk_core input [expr {0.5 * $core_period}] [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
budget clk_core output [expr {0.5 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
budget clk_axil input [expr {0.5 * $axil_period}] [get_ports {scan_in[14]}]
budget clk_axil output [expr {0.5 * $axil_period}] [get_ports {scan_out[14]}]
budget clk_pix input [expr {0.5 * $pix_period}] [get_ports {scan_in[15]}]
budget clk_pix output [expr {0.5 * $pix_period}] [get_ports {scan_out[15]}]

# The resets are asserted asynchronously and released through synchronizers,
# so their pins keep a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_axil_n rst_pix_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axil_n rst_pix_n jtag_trst_n}]

# Pixel words cross into clk_core through Gray-coded FIFOs, so both directions
# keep a bound of one core period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# The TAP's request and the BIST status cross through synchronizers, bounded alike.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks jtag_tck]
