# Power of one testbench run

set run $::env(SMU_RUN)
puts "power: $run: reading the netlists and parasitics"

source [file join [file dirname [info script]] power_read.tcl]

# report the groups and the SRAMs one by one
set report $::env(SMU_REPORT)
report_power -digits 4 > $report
set macros [get_cells -hierarchical -filter "is_memory == 1"]
if {[llength $macros] == 0} {
  puts "power: FAIL, $run: no SRAM macro found"
  exit 1
}
report_power -instances $macros -digits 6 >> $report

# Sum the design and the SRAMs, and count the rest as standard cells.
with_output_to_variable design_json {report_power -format json -digits 6}
if {![regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.eE+]+)} $design_json -> design_total]} {
  puts "power: FAIL, $run: no total in the power report"
  exit 1
}
with_output_to_variable macro_json {report_power -instances $macros -format json -digits 6}
set macro_total 0.0
set macro_count 0
foreach {-> value} [regexp -all -inline {"total":\s*([-0-9.eE+]+)} $macro_json] {
  set macro_total [expr {$macro_total + $value}]
  incr macro_count
}
if {$macro_count != [llength $macros]} {
  puts "power: FAIL, $run: $macro_count SRAM figures for [llength $macros] macros"
  exit 1
}
set cells_total [expr {$design_total - $macro_total}]
puts [format "power: %s: standard cells %.3f mW, %d SRAMs %.3f mW, total %.3f mW" \
  $run [expr {1e3 * $cells_total}] $macro_count [expr {1e3 * $macro_total}] [expr {1e3 * $design_total}]]

# Too few pins from the simulation leave the figures to default activities.
if {$annotated_share < $::env(SMU_MIN_ANNOTATED)} {
  puts [format "power: FAIL, %s: %.1f%% of pins have simulated activity, below %s%%" \
    $run $annotated_share $::env(SMU_MIN_ANNOTATED)]
  exit 1
}

# write the figures for the ratios
set result [open $::env(SMU_RESULT) w]
puts $result "run $run"
puts $result [format "standard_cells_mw %.6f" [expr {1e3 * $cells_total}]]
puts $result [format "macros_mw %.6f" [expr {1e3 * $macro_total}]]
puts $result [format "total_mw %.6f" [expr {1e3 * $design_total}]]
puts $result "macros $macro_count"
puts $result "pins $total"
puts $result "pins_annotated $annotated"
close $result
