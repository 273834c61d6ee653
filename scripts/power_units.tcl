# Power of every cell of one testbench run

set run $::env(SMU_RUN)
puts "power-units: $run: reading the netlists and parasitics"
if {![file readable $::env(SMU_ACTIVITY)]} {
  puts "power-units: FAIL, $run: the activity file $::env(SMU_ACTIVITY) can't be read"
  exit 1
}
source [file join [file dirname [info script]] power_read.tcl]
if {$annotated_share < $::env(SMU_MIN_ANNOTATED)} {
  puts [format "power-units: FAIL, %s: %.1f%% of pins have simulated activity, below %s%%" \
    $run $annotated_share $::env(SMU_MIN_ANNOTATED)]
  exit 1
}

# write each leaf cell's power and the design's total
set leaves [get_cells -hierarchical -filter "is_hierarchical == false"]
with_output_to_variable design_json {report_power -format json -digits 8}
if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $design_json -> design_total]} {
  puts "power-units: FAIL, $run: no total in the power report"
  exit 1
}
set result $::env(SMU_RESULT)
report_power -instances $leaves -digits 8 > $result
set handle [open $result a]
puts $handle "design total $design_total"
close $handle
puts [format "power-units: %s: %d cells, %.3f mW in all, written to %s" $run [llength $leaves] \
  [expr {1e3 * $design_total}] $result]
