# Delay chain of a clock that follows another

# Set clk_axil's delay chain from the routed tree. Routing moves both
# clocks' insertion delays away from the placement estimate that the chain
# was first set by, so measure one stage at both corners and keep the count
# that leaves the smaller of the two corners' worst gaps.
lassign $::env(SMU_CLOCK_FOLLOWS) follower leader
set port_box [[$block findBTerm $follower] getBBox]
set port_location [list [expr {[$port_box xCenter] / double($units)}] [expr {[$port_box yCenter] / double($units)}]]
proc chain_gap {follower leader corner} {
  expr {[mean_clock_arrival $leader $corner] - [mean_clock_arrival $follower $corner]}
}

# Join a chain stage's output loads to its input and drop it.
proc drop_stage {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend ::reroute $input
}

# The stages in order from the port.
proc chain_stages {block port} {
  set stages {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ${port}_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $stages
    }
    lappend stages $next
    set net [[$next findITerm X] getNet]
  }
}

set stages [chain_stages $block $follower]
foreach corner {slow fast} {
  set gap($corner) [chain_gap $follower $leader $corner]
}
insert_buffer -buffer_cell $::env(SMU_CLOCK_DELAY_CELL) -net [[[$block findBTerm $follower] getNet] getName] \
  -location $port_location -buffer_name ${follower}_delay_eco -net_name ${follower}_delay_eco
foreach corner {slow fast} {
  set step($corner) [expr {$gap($corner) - [chain_gap $follower $leader $corner]}]
  puts "eco: $follower [format %.3f $gap($corner)] ns before $leader at $corner, [format %.3f $step($corner)] ns a stage, [llength $stages] stages"
}
set best 0
set best_gap 1e9
for {set change [expr {-[llength $stages]}]} {$change <= 10} {incr change} {
  set worst 0.0
  foreach corner {slow fast} {
    set worst [expr {max($worst, abs($gap($corner) - $change * $step($corner)))}]
  }
  if {$worst < $best_gap} {
    set best $change
    set best_gap $worst
  }
}

# Apply the change: the trial stage counts as the first added one.
if {$best < 1} {
  drop_stage $block [lindex [chain_stages $block $follower] 0]
  foreach inst [lrange $stages 0 [expr {-$best - 1}]] {
    drop_stage $block $inst
  }
}
for {set count 1} {$count < $best} {incr count} {
  insert_buffer -buffer_cell $::env(SMU_CLOCK_DELAY_CELL) -net [[[$block findBTerm $follower] getNet] getName] \
    -location $port_location -buffer_name ${follower}_delay_eco$count -net_name ${follower}_delay_eco$count
}
foreach corner {slow fast} {
  set left($corner) [chain_gap $follower $leader $corner]
}
puts "eco: $follower chain changed by $best stages, gap [format %.3f $left(slow)] ns slow, [format %.3f $left(fast)] ns fast"
