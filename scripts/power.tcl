# Power of one testbench run

set run $::env(SMU_RUN)
puts "power: $run: reading the netlists and parasitics"

# read the typical-corner cells and both netlists
foreach lib $::env(SMU_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SMU_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SMU_TOP)
read_sdc $::env(SMU_SDC_FILE)

# read the top's parasitics, then each partition's into its instance
read_spef $::env(SMU_SPEF)
set partitions [get_cells -filter "ref_name == $::env(SMU_PARTITION)"]
if {[llength $partitions] == 0} {
  puts "power: FAIL, no instance of $::env(SMU_PARTITION) in $::env(SMU_TOP)"
  exit 1
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(SMU_PARTITION_SPEF)
}

# Drivers without parasitics would be timed and powered on pin loads alone.
with_output_to_variable parasitics {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $parasitics -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $parasitics -> partial]} {
  puts "power: FAIL, $run: no parasitic annotation counts"
  exit 1
}
set nets [llength [get_nets -hierarchical *]]
puts "power: $run: [llength $partitions] partitions, $nets nets, $unannotated drivers without parasitics and $partial partly annotated"
if {$unannotated > 0.01 * $nets} {
  puts "power: FAIL, $run: $unannotated drivers without parasitics"
  exit 1
}

# Read the simulated activity and count the pins it reached.
puts "power: $run: reading $::env(SMU_ACTIVITY)"
read_saif -scope $::env(SMU_SCOPE) $::env(SMU_ACTIVITY)
with_output_to_variable annotation {report_activity_annotation}
set annotated 0
set total 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source number]} {
    incr total $number
    if {$source eq "saif"} {
      set annotated $number
    }
  }
}
if {$total == 0} {
  puts "power: FAIL, $run: the activity annotation report has no pin counts"
  exit 1
}
set annotated_share [expr {100.0 * $annotated / $total}]
puts [format "power: %s: activity from the simulation on %d of %d pins (%.1f%%), %d defaulted" \
  $run $annotated $total $annotated_share [expr {$total - $annotated}]]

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
