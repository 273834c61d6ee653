# Top power grid

# supply connections, the partitions' pins among them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails join the TopMetal1 straps, and TopMetal2 carries power alone across the die.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 40.0 -spacing 17.8 -offset 10
# The TopMetal2 straps are 10 um wide: at 5 um the sign-off's drop at full
# load was 1.04% against the top's 1.0% share, most of it in spreading the
# six taps' current along the edges and down to the middle rows.
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -spacing 20.0 -offset 15 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# strip banks: Metal5 straps across their Metal4 supplies
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partitions: TopMetal2 onto their TopMetal1 pins
define_pdn_grid -name partition -macro -cells smu_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
