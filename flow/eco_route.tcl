# Route the nets of a metal-only ECO

# Join the wire and pin shapes of a net that touch on a layer, and return
# how many separate pieces are left.
proc count_pieces {net} {
  set shapes {}
  set node 0
  set itr [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $node]
      }
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $node]
    }
    incr node
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $node]
    }
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $node]
      }
    }
    incr node
  }

  # Union the nodes of overlapping or abutting shapes
  for {set index 0} {$index < $node} {incr index} {
    set parent($index) $index
  }
  set shapes [lsort -index 0 $shapes]
  set count [llength $shapes]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $shapes $first] layer x1 y1 x2 y2 one
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      lassign [lindex $shapes $second] other u1 v1 u2 v2 two
      if {$other ne $layer} {
        break
      }
      if {$u1 > $x2 || $u2 < $x1 || $v1 > $y2 || $v2 < $y1} {
        continue
      }
      while {$parent($one) != $one} {
        set one $parent($one)
      }
      while {$parent($two) != $two} {
        set two $parent($two)
      }
      set parent($two) $one
    }
  }
  set roots 0
  for {set index 0} {$index < $node} {incr index} {
    if {$parent($index) == $index} {
      incr roots
    }
  }
  return $roots
}

# Read the patched layout
foreach lef $::env(SMU_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(SMU_ECO_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file delete -force $::env(SMU_ECO_ROUTED_DEF)

# Find the changed nets
set file [open $::env(SMU_ECO_NETS)]
set names [regexp -all -inline {\S+} [read $file]]
close $file
if {![llength $names]} {
  error "eco-route: $::env(SMU_ECO_NETS) names no net"
}
set changed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco-route: net $name is not in the layout"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    error "eco-route: net $name is special or still has wiring"
  }
  dict set changed [$net getName] $net
}
puts "eco-route: [dict size $changed] nets to route"

# Hold every other net as special wiring, shape by shape. The router then
# treats it as fixed and neither moves it nor routes it again, which it does
# to regular wires of any type.
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held {}
set boxes 0
set vias 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
        incr vias
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "eco-route: [llength $held] nets held, $boxes wire shapes and $vias vias"
set cells [llength [$block getInsts]]

# Route the changed nets on Metal1 to Metal4 alone, so that the ECO changes
# no layer above Via3.
set_routing_layers -signal Metal1-Metal4
global_route -verbose
set drc_report [file rootname $::env(SMU_ECO_ROUTED_DEF)]_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal4 -verbose 1

# Check the route
set faults 0
set violations [detailed_route_num_drvs]
puts "eco-route: $violations DRC violations"
if {$violations} {
  incr faults
}
if {[llength [$block getInsts]] != $cells} {
  puts "eco-route: the router changed the cell count from $cells to [llength [$block getInsts]]"
  incr faults
}
set top_layer [[ord::get_db_tech] findLayer Metal4]
set total 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL" && [$net getITermCount] + [$net getBTermCount] < 2} {
    puts "eco-route: net $name has one pin or none, and needs no wire"
    continue
  }
  if {$wire eq "NULL"} {
    puts "eco-route: net $name unrouted"
    incr faults
    continue
  }
  set high {}
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
      lappend high [$layer getName]
    }
  }
  set pieces [count_pieces $net]
  set length [expr {[$wire getLength] / double($units)}]
  set total [expr {$total + $length}]
  puts "eco-route: net $name [format %.2f $length] um"
  if {$pieces != 1} {
    puts "eco-route: net $name is open, in $pieces pieces"
    incr faults
  }
  if {[llength $high]} {
    puts "eco-route: net $name reaches [lsort -unique $high]"
    incr faults
  }
}
puts "eco-route: [format %.2f $total] um routed"
set antennas 0
dict for {name net} $changed {
  incr antennas [check_antennas -net $name]
}
puts "eco-route: $antennas antenna violations on the routed nets"
if {$antennas} {
  incr faults
}
if {$faults} {
  error "eco-route: $faults faults, see $drc_report and the log"
}

# Release the held nets without their wiring, which the splice takes from the
# patched layout. The DEF writer cannot put an odd-sized patch into special
# wiring.
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(SMU_ECO_ROUTED_DEF)
