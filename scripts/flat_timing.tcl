# Flat timing across the hierarchy

set tag flat
set mode $::env(SMU_MODE)
set corner $::env(SMU_CORNER)
puts "flat: $mode mode at the $corner corner"
source [file join [file dirname [info script]] read_flat.tcl]

# time the whole design
set setup [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold [worst_slack -min]
set hold_total [total_negative_slack -min]
foreach {check value} [list setup $setup hold $hold] {
  if {![string is double -strict $value] || abs($value) > 1e6} { stop "no $check path is timed" }
}

# Sort the register endpoints by level, so that a partition left untimed shows up.
set levels [concat top $partitions]
set ends {}
foreach level $levels {
  dict set ends $level {}
}
foreach pin [all_registers -data_pins] {
  set level top
  if {[regexp {^([^/]+)/} [get_full_name $pin] -> head] && $head in $partitions} { set level $head }
  dict lappend ends $level $pin
}

# find the worst slack at each level
foreach level $levels {
  set timed 0
  set worst_setup ""
  set worst_hold ""
  foreach pin [dict get $ends $level] {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {![string is double -strict $late] || abs($late) > 1e6} continue
    incr timed
    if {$worst_setup eq "" || $late < $worst_setup} { set worst_setup $late }
    if {[string is double -strict $early] && abs($early) < 1e6 && ($worst_hold eq "" || $early < $worst_hold)} {
      set worst_hold $early
    }
  }
  if {!$timed || $worst_hold eq ""} { stop "no register endpoint of $level is timed" }
  puts [format "flat: %s %s %-14s %5d of %5d register data pins timed, setup %.3f ns, hold %.3f ns" \
    $mode $corner $level $timed [llength [dict get $ends $level]] $worst_setup $worst_hold]
}

# time the paths through each partition's pins
foreach partition $partitions {
  set boundary [get_pins $partition/*]
  foreach {check delay} {setup max hold min} {
    with_output_to_variable text {report_checks -path_delay $delay -through $boundary -format slack_only -digits 3}
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
    if {![llength $slacks]} { stop "no $check path through the pins of $partition" }
    set across($check) [tcl::mathfunc::min {*}[dict values $slacks]]
  }
  puts [format "flat: %s %s paths through %s pins, setup %.3f ns, hold %.3f ns" \
    $mode $corner $partition $across(setup) $across(hold)]
}

# write the worst paths
set report $::env(SMU_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
foreach partition $partitions {
  report_checks -path_delay max -through [get_pins $partition/*] >> $report
  report_checks -path_delay min -through [get_pins $partition/*] >> $report
}
puts "flat: wrote $report"

# print the summary and judge it
puts [format "flat: %s %s setup wns %.3f ns tns %.2f ns, hold wns %.3f ns tns %.2f ns" \
  $mode $corner $setup $setup_total $hold $hold_total]
set judged $::env(SMU_JUDGE)
foreach {check value} [list setup $setup hold $hold] {
  if {$check in $judged && $value < 0} { stop "$mode $corner $check slack [format %.3f $value] ns" }
}
puts "flat: $mode $corner pass, $judged judged"
