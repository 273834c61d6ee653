# Partition power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails join the TopMetal1 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 40.0 -spacing 17.8 -offset 10
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Lay the Metal5 straps in pairs, one of each rail, midway between two rows'
# rails so that the rails' stacks to TopMetal1 pass beside them, and join them
# to TopMetal1 alone. The pairs keep clear of the rows just below the SRAMs,
# where their pins draw the most wires.
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 105.84 -spacing 6.56 -offset 62.37
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The SRAMs' supplies run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
