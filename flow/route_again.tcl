# Detailed routing again while violations are left

# The router ends a call once its count of violations stops falling. A further
# call starts from the wires that it left and can close the route.
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
  puts "route_again: [detailed_route_num_drvs] violations left, round $round"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "route_again: [detailed_route_num_drvs] violations left"
