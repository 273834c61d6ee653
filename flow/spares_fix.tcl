# Spare cells fixed where legalized

# Fix every spare, so that later steps place and route round them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    dict lappend clusters $cluster [list $x $y]
  }
}

# Measure each flop's distance to the middle of the nearest cluster.
set middles {}
dict for {cluster points} $clusters {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend middles [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set worst 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach middle $middles {
    set nearest [expr {min($nearest, hypot($x - [lindex $middle 0], $y - [lindex $middle 1]))}]
  }
  set worst [expr {max($worst, $nearest)}]
  incr flops
}
puts "spares: [dict size $clusters] clusters fixed, $flops flops at most [format %.0f [expr {$worst / $units}]] um from a cluster"
