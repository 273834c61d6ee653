# Placed netlist for simulation

read_db $::env(SMU_DB)
write_verilog $::env(SMU_NETLIST)
puts "netlist: wrote $::env(SMU_NETLIST)"
