# Placed timing report

read_db $::env(SMU_DB)
foreach lib $::env(SMU_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SMU_SDC_FILE)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# worst paths and totals at the slow corner
set report $::env(SMU_REPORT)
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "report: setup wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.2f [sta::total_negative_slack -max]] ns"
puts "report: hold wns [format %.3f [sta::worst_slack -min]] ns"
puts "report: [llength [get_cells *]] instances"
report_design_area

# layout for the checks
write_def $::env(SMU_DEF)
puts "report: wrote $::env(SMU_DEF)"
