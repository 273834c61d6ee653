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
set columns {}
foreach pattern $::env(SMU_RIGHT_BANKS) {
  set inst [find_macro $pattern]
  set box [place_macro $inst $x [expr {$y - [[$inst getMaster] getHeight]}] MX]
  keep_out [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  lappend columns [list [$box xMin] [$box xMax]]
  set x [expr {[$box xMax] + 2 * $halo}]
}

# Add to a group every cell whose outputs feed that group alone, so that the
# logic between a column's registers follows them into its channel. The
# search stops at registers, clock gates, macros and ports.
proc absorb_cones {group insts} {
  set members {}
  foreach inst $insts {
    dict set members [$inst getName] 1
  }
  set work $insts
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [dict exists $members [$driver getName]]
            || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} {
          continue
        }
        set own 1
        foreach output [$driver getITerms] {
          set load_net [$output getNet]
          if {![$output isOutputSignal] || $load_net eq "NULL"} {
            continue
          }
          if {[llength [$load_net getBTerms]]} {
            set own 0
          }
          foreach load [$load_net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set own 0
            }
          }
        }
        if {$own} {
          dict set members [$driver getName] 1
          $group addInst $driver
          lappend work $driver
        }
      }
    }
  }
  return [dict size $members]
}

# Keep each column's own logic in the strip channel under its column, so
# that the read data of its two banks stays short and no net of it crosses
# a bank row.
set channel_bottom [expr {$y + $halo}]
set channel_top [expr {$y + $strip_channel - $halo}]
set index 0
foreach column $columns units $::env(SMU_COLUMN_UNITS) {
  lassign $column left right
  set region [odb::dbRegion_create $block column_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $channel_bottom $right $channel_top
  set group [odb::dbGroup_create $region column_$index]
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern [split $units ,] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        lappend named $inst
        break
      }
    }
  }
  if {![llength $named]} {
    error "macros: no instance matches $units"
  }
  set members [absorb_cones $group $named]
  puts "macros: column $index holds [llength $named] cells named $units and $members with their own logic, in [ord::dbu_to_microns $left] [ord::dbu_to_microns $channel_bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns $channel_top]"
  incr index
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
