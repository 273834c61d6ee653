# Netlist of a routed level for flat timing

# Keep the antenna diodes, because the extracted parasitics have their pins.
read_db $::env(SMU_DB)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $::env(SMU_NETLIST)
puts "flat: wrote $::env(SMU_NETLIST)"
