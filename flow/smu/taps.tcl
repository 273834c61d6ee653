# Supply taps

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set upper [$tech findLayer TopMetal2]
set lower [$tech findLayer TopMetal1]
set width [ord::microns_to_dbu 5.0]
set gap [ord::microns_to_dbu 4.0]

# TopMetal1 and TopMetal2 straps of each rail
set straps {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        dict lappend straps $name,[[$sbox getTechLayer] getName] $sbox
      }
    }
  }
}

proc outer {boxes edge} {
  set sorted [lsort -integer -index 0 [lmap box $boxes {list [$box yMax] $box}]]
  return [lindex [expr {$edge eq "north" ? [lindex $sorted end] : [lindex $sorted 0]}] 1]
}

# The taps of each rail sit over TopMetal1 straps of that rail that run under
# the tap, near a sixth, a half and five sixths of their span along the edge,
# and reach from the edge to the rail's outer TopMetal2 strap.
foreach name {VDD VSS} other {VSS VDD} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  foreach edge {north south} {
    set own [outer [dict get $straps $name,TopMetal2] $edge]
    set columns {}
    foreach box [dict get $straps $name,TopMetal1] {
      if {($edge eq "north" && [$box yMax] >= [$own yMin]) || ($edge eq "south" && [$box yMin] <= [$own yMax])} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set columns [lsort -integer -unique $columns]
    set first [lindex $columns 0]
    set span [expr {[lindex $columns end] - $first}]
    foreach share {1 3 5} {
      set target [expr {$first + $share * $span / 6}]
      set x [lindex [lsort -integer -index 1 [lmap column $columns {list $column [expr {abs($column - $target)}]}]] 0 0]
      set foreign [outer [dict get $straps $other,TopMetal2] $edge]
      if {$edge eq "north"} {
        set y1 [$own yMin]
        set y2 [$die yMax]
        set crossed [expr {[$foreign yMin] > [$own yMax]}]
      } else {
        set y1 [$die yMin]
        set y2 [$own yMax]
        set crossed [expr {[$foreign yMax] < [$own yMin]}]
      }
      set x1 [expr {$x - $width / 2}]
      set x2 [expr {$x + $width / 2}]
      odb::dbSBox_create $swire $upper $x1 $y1 $x2 $y2 STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $upper $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM

      # Break the other rail's outer strap where the tap passes.
      foreach piece [dict get $straps $other,TopMetal2] {
        if {[$piece yMin] == [$foreign yMin] && [$piece xMin] < $x2 && [$piece xMax] > $x1} {
          set foreign $piece
        }
      }
      if {$crossed} {
        set foreign_wire [$foreign getSWire]
        set fy1 [$foreign yMin]
        set fy2 [$foreign yMax]
        set fx1 [$foreign xMin]
        set fx2 [$foreign xMax]
        set kind [$foreign getWireShapeType]
        set pieces {}
        foreach {a b} [list $fx1 [expr {$x1 - $gap}] [expr {$x2 + $gap}] $fx2] {
          if {$b > $a} {
            lappend pieces [odb::dbSBox_create $foreign_wire $upper $a $fy1 $b $fy2 $kind]
          }
        }
        odb::dbSBox_destroy $foreign
        set list [dict get $straps $other,TopMetal2]
        set list [lsearch -all -inline -not -exact $list $foreign]
        dict set straps $other,TopMetal2 [concat $list $pieces]
      }
      puts "taps: $name on the $edge edge at [ord::dbu_to_microns $x] um[expr {$crossed ? ", $other strap broken" : ""}]"
    }
  }
}
