# Antenna diodes at the partitions

# The partitions' abstract carries no antenna areas, so the router cannot see
# the gates behind their inputs or the drivers behind their outputs. Put a
# diode beside each partition input and beside each gate that a partition drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

# Hooks run inside a procedure, so the count is global.
proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode antenna_partition_$::diode_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diode_count
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $::env(FP_PARTITION)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net [$box xMax] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          set location [[$sink getInst] getLocation]
          add_diode $block $diode $net [lindex $location 0] [lindex $location 1]
        }
      }
    }
  }
}
puts "diodes: $::diode_count antenna diodes at the partitions' pins"

# Buffer the input ports that repair left bare, as the post-route ECO would.
source $::env(SMU_ROOT)/flow/port_buffers.tcl
puts "diodes: $port_buffers input ports buffered"

# Legalize them and tie their supplies.
detailed_placement
global_connect

source $::env(SMU_ROOT)/flow/global_route.tcl
