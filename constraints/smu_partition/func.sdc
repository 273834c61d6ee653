# Partition constraints, functional mode

# core clock, with 3% of its period for setup, rounded up to 0.1 ps
set core_period 8.547
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {ceil(300.0 * $core_period) / 10000}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift has its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Every port has a flop at the pin on both sides of the boundary, so the top
# and the partition take half the period each.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set port_delay [expr {0.5 * $core_period}]

proc budget {direction ports} {
  global core port_delay
  set_${direction}_delay {*}$core -max $port_delay $ports
  set_${direction}_delay {*}$core -min 0 $ports
}

# reset and scan
budget input [get_ports {rst_core_n test_mode scan_en scan_in*}]
budget output [get_ports scan_out*]

# keypoint writes
budget input [get_ports kw_* -filter "direction == input"]
budget output [get_ports kw_credit]

# group broadcast and band configuration
budget input [get_ports {lbc_* cfg_*}]

# left reads
budget input [get_ports lrd_* -filter "direction == input"]
budget output [get_ports lrd_* -filter "direction == output"]

# group results
budget output [get_ports res_*]

# entry reads and result writes
budget input [get_ports ent_* -filter "direction == input"]
budget output [get_ports ent_* -filter "direction == output"]

# memory self-test
budget input [get_ports bist_start]
budget output [get_ports {bist_done bist_fail*}]
