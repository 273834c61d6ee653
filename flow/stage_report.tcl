# Stage timing at both corners

read_db $::env(SMU_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(SMU_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# Read the constraints as after the tree, so that the port budgets follow it.
set ::clock_tree_built 1
read_sdc $::env(SMU_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(SMU_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef [file rootname $::env(SMU_REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# worst paths of each corner
set report $::env(SMU_REPORT)
set file [open $report w]
close $file
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
  report_checks -corner $corner -path_delay min -group_path_count 5 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

# summary lines
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set total [total_negative_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  set hold_total [total_negative_slack -min -corner $corner]
  puts "stage: $corner setup wns [format %.3f $setup] ns, tns [format %.2f $total] ns, hold wns [format %.3f $hold] ns, tns [format %.2f $hold_total] ns"
}
# Recovery and removal slack of the resets, which the summary above counts with setup and hold.
foreach corner {slow fast} {
  set line "stage: $corner"
  foreach {check delay} {recovery max removal min} {
    set paths [find_timing_paths -path_group asynchronous -path_delay $delay -corner $corner]
    if {[llength $paths]} {
      append line " $check wns [format %.3f [get_property [lindex $paths 0] slack]] ns,"
    } else {
      append line " $check not timed,"
    }
  }
  puts [string trimright $line ,]
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "stage: [llength [get_cells *]] instances, [regexp -all -line {VIOLATED} $limits] limit violations"
report_design_area
