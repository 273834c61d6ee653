# Scan chain stitch

source $::env(SMU_ROOT)/flow/scan.tcl
scan::stitch
