# Netlists, parasitics and activity of one power run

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

# A clock left in the SDC would set its free tree's toggle rate from its period.
set from_clocks 0
foreach pin [get_pins -hierarchical *] {
  if {![get_property [$pin instance] is_hierarchical] && [lindex [get_property $pin activity] 2] eq "clock"} {
    incr from_clocks
  }
}
puts "power: $run: $from_clocks pins take their toggle rate from an SDC clock"
if {$from_clocks > 0} {
  puts "power: FAIL, $run: $from_clocks pins take their toggle rate from an SDC clock, not from the simulation"
  exit 1
}
