# Scan flop swap

source $::env(SMU_ROOT)/flow/scan.tcl
scan::swap
