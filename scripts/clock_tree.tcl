# Clock insertion delay and skew

set tag clock
set corner $::env(SMU_CORNER)
set tolerance $::env(SMU_CLOCK_TOLERANCE)
puts "clock: insertion delay at the $corner corner, tolerance $tolerance ns"
source [file join [file dirname [info script]] read_flat.tcl]

# Take the midpoint of the early and late arrival of the clock's rising edge,
# because the early and late derates are symmetric and cancel there.
proc insertion {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} { return "" }
  set edge [lindex [[sta::find_clock $clock] waveform] 0]
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2 - $edge}]
    }
  }
  return ""
}

# sort clock pins by level
set levels [concat {"clk_core top registers" "clk_core partition registers"} \
  [lmap partition $partitions { string cat "clk_core $partition registers" }] \
  {"clk_core strip SRAMs" "clk_core partition SRAMs" "clk_axil registers" "clk_axil other sinks"}]
set groups {}
foreach level $levels {
  dict set groups $level {}
}
foreach clock {clk_core clk_axil} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set macro [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]
    set partition ""
    if {[regexp {^([^/]+)/} $name -> head] && $head in $partitions} { set partition $head }
    if {$clock eq "clk_axil"} {
      set group [expr {$macro || $partition ne "" ? "clk_axil other sinks" : "clk_axil registers"}]
    } elseif {$macro} {
      set group [expr {$partition eq "" ? "clk_core strip SRAMs" : "clk_core partition SRAMs"}]
    } else {
      set group [expr {$partition eq "" ? "clk_core top registers" : "clk_core partition registers"}]
    }
    set time [insertion $pin $clock]
    if {$time eq ""} { stop "no arrival of $clock at $name" }
    dict lappend groups $group $time
    if {$group eq "clk_core partition registers"} { dict lappend groups "clk_core $partition registers" $time }
  }
}

# Check that every level has sinks. Other sinks of clk_axil are listed only if there are any.
foreach group [dict keys $groups] {
  if {[llength [dict get $groups $group]]} continue
  if {$group eq "clk_axil other sinks"} { dict unset groups $group; continue }
  stop "$group: no sinks found"
}
dict set groups "clk_core top and partition registers" \
  [concat [dict get $groups "clk_core top registers"] [dict get $groups "clk_core partition registers"]]

# write the statistics of each level
set report $::env(SMU_REPORT)
set file [open $report w]
puts $file "Clock arrival at the $corner corner, midpoint of early and late, ns\n"
puts $file [format "%-42s %6s %8s %8s %8s %8s" level sinks min mean max skew]
foreach {group times} $groups {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean($group) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%-42s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $times] $low $mean($group) $high [expr {$high - $low}]]
  puts $file $line
  puts "clock: $corner $line"
}
close $file
report_clock_latency -clocks {clk_core clk_axil} -digits 3 >> $report
report_clock_skew -clocks {clk_core clk_axil} -digits 3 >> $report
report_clock_skew -hold -clocks {clk_core clk_axil} -digits 3 >> $report
puts "clock: wrote $report"

# judge the offsets against clk_core at the top's registers
set failed {}
set top $mean(clk_core\ top\ registers)
foreach group [concat {"clk_axil registers" "clk_core partition registers"} \
    [lmap partition $partitions { string cat "clk_core $partition registers" }] {"clk_core strip SRAMs"}] {
  set offset [expr {$mean($group) - $top}]
  set judged [expr {$group in {"clk_axil registers" "clk_core partition registers"}}]
  set verdict [expr {!$judged ? "not judged" : abs($offset) <= $tolerance ? "pass" : "FAIL"}]
  puts [format "clock: %s mean of %s against clk_core top registers %+.3f ns, %s" $corner $group $offset $verdict]
  if {$verdict eq "FAIL"} { lappend failed $group }
}

if {[llength $failed]} { stop "$corner: [join $failed {, }] off by more than $tolerance ns" }
puts "clock: $corner pass"
