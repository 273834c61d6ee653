# Top macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(FP_MACRO_HALO)]
set channel [ord::microns_to_dbu $::env(FP_CHANNEL)]
set strip_channel [ord::microns_to_dbu $::env(FP_STRIP_CHANNEL)]
set port_band [ord::microns_to_dbu $::env(FP_PORT_BAND)]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "macros: [$inst getName] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orient"
  return $box
}

proc keep_out {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2
}

# left banks under the port row, pins facing south into the strip channel
set y [expr {[$core yMax] - $port_band}]
set x [expr {[$core xMin] + $halo}]
foreach pattern $::env(SMU_LEFT_BANKS) {
  set inst [find_macro $pattern]
  set height [[$inst getMaster] getHeight]
  set box [place_macro $inst $x [expr {$y - $height}] R0]
  keep_out [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set x [expr {[$box xMax] + 2 * $halo}]
}

# right banks under the channel, mirrored so that their pins face north
set y [expr {$y - $height - $strip_channel}]
set x [expr {[$core xMin] + $halo}]
foreach pattern $::env(SMU_RIGHT_BANKS) {
  set inst [find_macro $pattern]
  set box [place_macro $inst $x [expr {$y - [[$inst getMaster] getHeight]}] MX]
  keep_out [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set x [expr {[$box xMax] + 2 * $halo}]
}

# Stack the partitions on the west from the core's foot, in the same
# orientation, with plain channels between them.
set stack {}
foreach name $::env(SMU_PARTITIONS) {
  lappend stack [find_macro $name]
}
set y [$core yMin]
foreach inst [lreverse $stack] {
  set box [place_macro $inst [$core xMin] $y R0]
  set y [expr {[$box yMax] + $channel}]
}

# The stack and its channels take no cells.
set top [expr {$y - $channel}]
keep_out [$core xMin] [$core yMin] [expr {[$box xMax] + $halo}] $top
