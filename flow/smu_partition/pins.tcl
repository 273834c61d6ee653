# Partition pins

# Keep every signal pin on the edge that faces the spine.
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region $::env(SMU_PIN_SIDE):*
puts "pins: [llength $names] pins on the $::env(SMU_PIN_SIDE) edge"
