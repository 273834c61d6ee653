# Partition macro row

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]

# find the SRAMs in their west-to-east order
set row {}
foreach pattern $::env(SMU_MACRO_ORDER) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern matches [llength $found] macros"
  }
  lappend row [lindex $found 0]
}

# Place them against the north edge, pins facing south, with their halos touching.
set x [expr {[$core xMin] + $halo}]
foreach inst $row {
  set master [$inst getMaster]
  set y [expr {[$core yMax] - [$master getHeight]}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] R0"

  # keep standard cells out of the halo
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [$box yMax]
  set x [expr {$x + [$master getWidth] + 2 * $halo}]
}
