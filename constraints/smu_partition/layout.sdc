# Partition constraints for layout

source $::env(SMU_SDC_DIR)/func.sdc

# The flow leaves scan_en free, so that hold repair covers the shift paths too.
unset_case_analysis [get_ports scan_en]
