# Synthesis of one level

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out

# libraries, the macros' last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_thread_count $::env(SYNTH_THREADS)

# cells
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# sources
read_rtl -top $top -ignore_assertions $::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# Registers keep their names and polarity so that the netlist pairs with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# leaf clock gates with a test enable
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 4

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

# results
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_cell_usage > $out/cells.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
