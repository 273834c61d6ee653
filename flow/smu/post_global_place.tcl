# Top after global placement

# column regions, reset tree, spares
source $::env(SMU_LEVEL_DIR)/release_columns.tcl
source $::env(SMU_ROOT)/flow/reset_tree.tcl
source $::env(SMU_ROOT)/flow/spares.tcl
