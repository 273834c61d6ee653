# Port budgets after the clock tree

# Read the constraints again, so that the port delays count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SMU_SDC_FILE)
source $::env(SMU_ROOT)/flow/wire_rc.tcl
estimate_parasitics -placement

# repair against them
repair_timing_helper
detailed_placement
