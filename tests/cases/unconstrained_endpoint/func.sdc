# Partition constraints with one endpoint left unconstrained

source $::env(SMU_ROOT)/constraints/smu_partition/func.sdc

# drop the output delay of kw_credit
unset_output_delay -clock clk_core [get_ports kw_credit]
