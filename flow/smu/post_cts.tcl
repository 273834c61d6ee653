# Top clock tree: clk_axil delayed to clk_core, then port budgets

# Read the constraints as after the tree, to measure insertion delays.
set ::clock_tree_built 1
read_sdc $::env(SMU_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay a clock's root until its registers see the insertion delay of another
# clock's registers. clk_axil and clk_core arrive aligned at the ports and are
# timed as synchronous, so a shorter clk_axil tree costs hold on every crossing.
lassign $::env(SMU_CLOCK_FOLLOWS) follower leader
set cell $::env(SMU_CLOCK_DELAY_CELL)
set port [get_ports $follower]
foreach corner {slow fast} {
  set target($corner) [mean_clock_arrival $leader $corner]
  set start($corner) [mean_clock_arrival $follower $corner]
  puts "post_cts: $follower at [format %.3f $start($corner)] ns, $leader at [format %.3f $target($corner)] ns, $corner corner"
}

# Put the delay beside the port, where the tree starts.
set box [[[ord::get_db_block] findBTerm $follower] getBBox]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]]
proc add_delay_stage {cell port location follower} {
  insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $port]] -location $location \
    -buffer_name ${follower}_delay -net_name ${follower}_delay
  estimate_parasitics -placement
}

# Measure one stage at both corners, then take the count that leaves the
# smaller of the two corners' worst gaps.
add_delay_stage $cell $port $location $follower
foreach corner {slow fast} {
  set step($corner) [expr {[mean_clock_arrival $follower $corner] - $start($corner)}]
}
set best 1
set best_gap 1e9
for {set count 1} {$count <= 40} {incr count} {
  set worst 0.0
  foreach corner {slow fast} {
    set worst [expr {max($worst, abs($target($corner) - $start($corner) - $count * $step($corner)))}]
  }
  if {$worst < $best_gap} {
    set best $count
    set best_gap $worst
  }
}
for {set count 1} {$count < $best} {incr count} {
  add_delay_stage $cell $port $location $follower
}
foreach corner {slow fast} {
  set left($corner) [expr {$target($corner) - [mean_clock_arrival $follower $corner]}]
}
puts "post_cts: $best stages of $cell, gap [format %.3f $left(slow)] ns slow, [format %.3f $left(fast)] ns fast"
detailed_placement
estimate_parasitics -placement
read_sdc $::env(SMU_SDC_FILE)

# port budgets and repair
source $::env(SMU_ROOT)/flow/post_cts.tcl
