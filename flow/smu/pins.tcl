# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]

# The spine starts east of the partitions and their channel.
set spine 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FP_PARTITION)} {
    set spine [expr {max($spine, [[$inst getBBox] xMax])}]
  }
}
set spine [expr {[ord::dbu_to_microns $spine] + $::env(FP_CHANNEL)}]
set width [ord::dbu_to_microns [$die xMax]]

# The spine's pins on the north edge sit east of the strip block, so that
# their wires reach the spine through the corridor and never cross a bank.
set corridor 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(FP_PARTITION)} {
    set corridor [expr {max($corridor, [[$inst getBBox] xMax])}]
  }
}
set corridor [expr {max($spine, [ord::dbu_to_microns $corridor] + $::env(FP_MACRO_HALO))}]
set regions [dict create east right:* north_east top:$corridor-$width north_west top:0-$spine]

# group the signal pins by the first pattern of the plan that they match
set groups {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {item} $::env(SMU_PIN_PLAN) {
    lassign [split $item :] side pattern
    if {[string match $pattern $name]} {
      dict lappend groups $side $name
      break
    }
  }
}
dict for {side names} $groups {
  set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
  puts "pins: [llength $names] pins on [dict get $regions $side]"
}

# Put every signal pin where release 2.0 has it, so that a new
# layout keeps the block's footprint in the SoC. The pin placer leaves pins
# placed this way where they are.
source $::env(SMU_PIN_PLACES)
puts "pins: pin places read from $::env(SMU_PIN_PLACES)"
