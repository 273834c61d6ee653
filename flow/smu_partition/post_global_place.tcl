# Partition after global placement

# reset tree, spares
source $::env(SMU_ROOT)/flow/reset_tree.tcl
source $::env(SMU_ROOT)/flow/spares.tcl
