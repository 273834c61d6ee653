# Scan flops and chains

namespace eval scan {}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc scan::clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL"} {
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
}

proc scan::cell_map {} {
  set map {}
  foreach pair $::env(SMU_SCAN_CELLS) {
    dict set map {*}[split $pair :]
  }
  return $map
}

proc scan::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return [$bterm getNet]
}

# Drop a tie cell whose net has no reader left.
proc scan::drop_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    } else {
      lappend ties [$iterm getInst]
    }
  }
  if {!$readers} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

# Swap each flop of a scanned clock for its scan twin, and give the clock gates scan_en.
proc scan::swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set map [scan::cell_map]
  set scan_en [scan::port_net scan_en]

  # flops and clock gates of the scanned clocks
  set flops {}
  set gates {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [scan::clock_port $clock] ni $::env(SMU_SCAN_CLOCKS)} {
      continue
    }
    if {[dict exists $map [[$inst getMaster] getName]]} {
      lappend flops $inst
    } elseif {[$inst findITerm SCE] ne "NULL"} {
      lappend gates $inst
    }
  }

  # clock gates take scan_en as their test enable
  set ties {}
  foreach inst $gates {
    set enable [$inst findITerm SCE]
    set old [$enable getNet]
    if {$old ne $scan_en} {
      $enable disconnect
      $enable connect $scan_en
      lappend ties $old
    }
  }

  # Copy each flop into its scan twin, which then takes over its name.
  foreach inst $flops {
    set master [$db findMaster [dict get $map [[$inst getMaster] getName]]]
    set twin [odb::dbInst_create $block $master "[$inst getName]_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SCE] connect $scan_en
    set name [$inst getName]
    odb::dbInst_destroy $inst
    $twin rename $name
  }
  foreach net [lsort -unique $ties] {
    scan::drop_if_unread $net
  }
  puts "scan: [llength $flops] flops swapped, [llength $gates] clock gates on scan_en"
}

# Serpentine order in bands, so that a chain runs short hops.
proc scan::order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Order the flops zone by zone where banks stand in rows: the open core
# first, then the channel between the two bank rows from its east mouth
# westwards, then the band above the upper row eastwards. The hops between
# zones then pass beside a bank, never over one.
proc scan::zoned_order {insts band} {
  set block [ord::get_db_block]
  set banks {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(SMU_SCAN_BANKS) {
      if {[string match $pattern [$inst getName]]} {
        lappend banks [$inst getBBox]
      }
    }
  }
  if {![llength $banks]} {
    error "scan: no bank matches $::env(SMU_SCAN_BANKS)"
  }
  set east [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
  set rows [lsort -integer -unique [lmap box $banks {$box yMin}]]
  if {[llength $rows] != 2} {
    error "scan: the banks stand in [llength $rows] rows, not two"
  }
  set channel_bottom [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box yMin] == [lindex $rows 0] ? [$box yMax] : 0}}]]
  set channel_top [lindex $rows 1]
  set upper_top [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]

  # sort the flops into zones
  set open {}
  set channel {}
  set upper {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$x >= $east} {
      lappend open $inst
    } elseif {$y >= $channel_bottom && $y < $channel_top} {
      lappend channel [list $x $y $inst]
    } elseif {$y >= $upper_top} {
      lappend upper [list $x $y $inst]
    } else {
      lappend open $inst
    }
  }

  # serpentine across the channel and the upper band in columns
  set ordered [scan::order $open $band]
  foreach {zone direction} [list $channel -1 $upper 1] {
    set keyed {}
    foreach item $zone {
      lassign $item x y inst
      set column [expr {$direction * ($x / $band)}]
      lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    lappend ordered {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  }
  puts "scan: [llength $open] flops in the open core, [llength $channel] in the bank channel, [llength $upper] above the banks"
  return $ordered
}

# Stitch the scan flops of each clock into its chains, by place.
proc scan::stitch {} {
  set block [ord::get_db_block]
  set map [scan::cell_map]
  set twins [dict values $map]
  set band [ord::microns_to_dbu 40]
  set avoid [expr {[info exists ::env(SMU_SCAN_NOT_LAST)] ? $::env(SMU_SCAN_NOT_LAST) : {}}]

  # flops by clock
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $twins} {
      dict lappend flops [scan::clock_port [$inst findITerm CLK]] $inst
    }
  }

  # chains by clock, in the order of SMU_SCAN_CLOCKS
  set chain $::env(SMU_SCAN_FIRST)
  foreach {clock count} $::env(SMU_SCAN_SPLIT) {
    if {![dict exists $flops $clock]} {
      error "scan: no scan flop on $clock"
    }
    if {[info exists ::env(SMU_SCAN_BANKS)]} {
      set ordered [scan::zoned_order [dict get $flops $clock] $band]
    } else {
      set ordered [scan::order [dict get $flops $clock] $band]
    }
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set members [lrange $ordered $first $last]

      # A chain must not end on a synchronizer's first stage.
      set end [lindex $members end]
      foreach pattern $avoid {
        if {[string match $pattern [$end getName]]} {
          set members [linsert [lrange $members 0 end-1] end-1 $end]
          break
        }
      }

      # wire scan_in, the flops and scan_out
      set previous [scan::port_net "scan_in\[$chain\]"]
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $output connect $previous
        }
      }
      set bterm [$block findBTerm "scan_out\[$chain\]"]
      set old [$bterm getNet]
      $bterm disconnect
      scan::drop_if_unread $old
      $bterm connect $previous
      puts "scan: chain $chain on $clock, [llength $members] flops"
      incr chain
    }
  }
}
