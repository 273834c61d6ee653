# Spare cell clusters

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set radius [expr {$::env(SMU_SPARE_RADIUS) * $units}]
set pitch [expr {$::env(SMU_SPARE_PITCH) * $units}]
set core [$block getCoreArea]

# Keep clusters off the macros and their halos.
set halo [expr {$::env(FP_MACRO_HALO) * $units}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc in_keepout {keepouts x y} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Bin the flops on a grid of the candidate pitch.
set bins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr bins [list [expr {$x / $pitch}] [expr {$y / $pitch}]]
}

# Candidate sites on the same grid, outside the keep-outs.
set candidates {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {![in_keepout $keepouts $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}

# Note which bins each site reaches, and which sites reach each bin.
set reach [expr {int(ceil($radius / double($pitch))) + 1}]
set covers {}
set covered_by {}
set index 0
foreach site $candidates {
  lassign $site x y
  set column [expr {$x / $pitch}]
  set row [expr {$y / $pitch}]
  set list {}
  for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
    for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
      if {![dict exists $bins [list $i $j]]} {
        continue
      }
      set dx [expr {($i + 0.5) * $pitch - $x}]
      set dy [expr {($j + 0.5) * $pitch - $y}]
      if {hypot($dx, $dy) <= $radius} {
        lappend list [list $i $j]
        dict lappend covered_by [list $i $j] $index
      }
    }
  }
  dict set covers $index $list
  incr index
}

# Pick sites greedily, each time the one that reaches most flops still uncovered.
set gain {}
dict for {index list} $covers {
  set sum 0
  foreach bin $list {
    incr sum [dict get $bins $bin]
  }
  dict set gain $index $sum
}
set chosen {}
set open [dict size $bins]
while {$open > 0} {
  set best -1
  set best_gain 0
  dict for {index value} $gain {
    if {$value > $best_gain} {
      set best $index
      set best_gain $value
    }
  }
  if {$best < 0} {
    break
  }
  lappend chosen [lindex $candidates $best]
  foreach bin [dict get $covers $best] {
    if {![dict exists $bins $bin]} {
      continue
    }
    set weight [dict get $bins $bin]
    foreach other [dict get $covered_by $bin] {
      dict incr gain $other [expr {-$weight}]
    }
    dict unset bins $bin
    incr open -1
  }
}
if {$open > 0} {
  puts "spares: $open flop bins lie out of reach of every site"
}

# Scan flops already on a chain, which a spare scan flop joins.
set chain_flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend chain_flops [list $x $y $inst]
  }
}

# Join a spare scan flop to the domain of the nearest chain flop: its clock
# net, so that the tree builder puts the spare on a leaf beside it, and its
# chain, as a link just ahead of it. Its reset is tied high, because a flop
# held in reset cannot shift.
proc join_chain {spare x y chain_flops high} {
  set nearest ""
  set best 1e18
  foreach item $chain_flops {
    lassign $item fx fy inst
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq ""} {
    error "spares: no chain flop for [$spare getName]"
  }
  [$spare findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$spare findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  [$spare findITerm RESET_B] connect $high
  set link [$nearest findITerm SCD]
  set previous [$link getNet]
  $link disconnect
  [$spare findITerm SCD] connect $previous
  set output [odb::dbNet_create [ord::get_db_block] "[$spare getName]_scan_q"]
  [$spare findITerm Q] connect $output
  $link connect $output
  dict incr ::spare_domains [scan::clock_port [$spare findITerm CLK]]
}

# Build each cluster: the mix in a row, inputs on tie cells of at most the fanout limit.
source $::env(SMU_ROOT)/flow/scan.tcl
set db [ord::get_db]
set row_height [expr {round($::env(FP_ROW_HEIGHT) * $units)}]
set fanout $::env(SMU_SPARE_TIE_FANOUT)
set tie [$db findMaster $::env(SMU_SPARE_TIE)]
set tie_high [$db findMaster $::env(SMU_SPARE_TIE_HIGH)]
set ::spare_domains {}
set cells 0
set cluster 0
foreach site $chosen {
  lassign $site x0 y0
  set x $x0
  set y $y0
  set inputs {}
  set members {}
  set flops {}
  foreach {name count} $::env(SMU_SPARE_MIX) {
    set master [$db findMaster $name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_[regsub {^sg13g2_} $name {}]_$copy]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend members $inst
      set scan [expr {[$master findMTerm SCD] ne "NULL"}]
      if {$scan} {
        lappend flops $inst
      }
      foreach mterm [$master getMTerms] {
        if {$scan && [$mterm getName] in {CLK RESET_B SCD SCE}} {
          continue
        }
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
      incr x [$master getWidth]
      if {$x - $x0 > 20 * $units} {
        set x $x0
        incr y $row_height
      }
      incr cells
    }
  }
  set tie_count 0
  for {set first 0} {$first < [llength $inputs]} {incr first $fanout} {
    set inst [odb::dbInst_create $block $tie spare_${cluster}_tie_$tie_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend members $inst
    incr x [$tie getWidth]
    set net [odb::dbNet_create $block spare_${cluster}_low_$tie_count]
    [$inst findITerm $::env(SMU_SPARE_TIE_PIN)] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_count
    incr cells
  }

  # one tie-high cell for the resets of the cluster's scan flops
  if {[llength $flops]} {
    set inst [odb::dbInst_create $block $tie_high spare_${cluster}_tie_high]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend members $inst
    set high [odb::dbNet_create $block spare_${cluster}_high]
    [$inst findITerm $::env(SMU_SPARE_TIE_HIGH_PIN)] connect $high
    foreach flop $flops {
      join_chain $flop $x0 $y0 $chain_flops $high
    }
    incr cells
  }

  # Keep repair off them, but leave the flops free for the tree builder.
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  incr cluster
}
global_connect
puts "spares: $cluster clusters, $cells cells, sites within [expr {$radius / $units}] um of every flop"
dict for {clock count} $::spare_domains {
  puts "spares: $count spare scan flops on $clock, each ahead of its nearest chain flop"
}
