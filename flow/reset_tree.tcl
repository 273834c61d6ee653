# Reset distribution tree

# Timing-driven placement and repair buffer a reset net of some 1,500 sinks
# as chains, about 40 buffers deep to the far corners. Replace whatever
# buffers it has with a tree built from the sinks' places: groups split at
# the median of the longer side until each is small enough for one buffer,
# a buffer at the middle of each group, and so on up to one buffer beside
# the driver. Repair reads the fanout limit with its margin, so a group
# keeps under it.
set block [ord::get_db_block]
set fanout $::env(SMU_RESET_TREE_FANOUT)

# Find the reset net. The top's leaves its synchronizer through a gate
# beside the scan chain. A partition has no synchronizer: its reset arrives
# synchronized from the top's tree, so its own tree starts at the port.
if {[info exists ::env(SMU_RESET_TREE_PORT)]} {
  set bterm [$block findBTerm $::env(SMU_RESET_TREE_PORT)]
  if {$bterm eq "NULL"} {
    error "reset_tree: no port $::env(SMU_RESET_TREE_PORT)"
  }
  set root [$bterm getNet]
  set driver_box [$bterm getBBox]
} else {
  set source ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $::env(SMU_RESET_TREE_SOURCE) [$inst getName]]} {
      set source $inst
    }
  }
  if {$source eq ""} {
    error "reset_tree: no flop matches $::env(SMU_RESET_TREE_SOURCE)"
  }
  set root ""
  foreach iterm [[[$source findITerm Q] getNet] getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] && $output ne "NULL"} {
      set root [$output getNet]
    }
  }
  set driver_box [[$root get1stITerm] getBBox]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_box [$iterm getBBox]
    }
  }
}

# Walk the buffers and inverter pairs below it to the sinks.
set sinks {}
set old {}
set frontier [list [list $root 0]]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
        lappend old $inst
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        lappend next [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        continue
      }
      if {$inverted} {
        error "reset_tree: [$inst getName] takes the reset inverted"
      }
      lappend sinks $iterm
    }
  }
  set frontier $next
}
puts "reset_tree: [$root getName] has [llength $sinks] sinks behind [llength $old] buffers and inverters"

# Take the old buffers out and join every sink to the reset net.
set old_nets {}
foreach inst $old {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $root && ![$net isSpecial]} {
      dict set old_nets [$net getName] $net
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $old {
  odb::dbInst_destroy $inst
}
dict for {name net} $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Plan the tree from the sinks' places: cut a group at the median of its
# longer side, twice, into up to four, until each is within the fanout and
# the span, so that every wire below a buffer is short. Cuts fall at whole
# leaves, so that leaves are full. A node is {kind x y children}.
proc middle {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc halves {points fanout} {
  lassign [middle $points] x y width height
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set leaves [expr {int(ceil([llength $sorted] / double($fanout)))}]
  set cut [expr {$leaves > 1 ? $fanout * (($leaves + 1) / 2) : [llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}
proc fits {points fanout span} {
  lassign [middle $points] x y width height
  expr {[llength $points] <= $fanout && max($width, $height) <= $span}
}
proc plan_tree {points fanout span} {
  lassign [middle $points] x y
  if {[fits $points $fanout $span]} {
    return [list leaf $x $y [lmap point $points {lindex $point 0}]]
  }
  set children {}
  foreach half [halves $points $fanout] {
    if {[fits $half $fanout $span]} {
      lappend children [plan_tree $half $fanout $span]
      continue
    }
    foreach quarter [halves $half $fanout] {
      lappend children [plan_tree $quarter $fanout $span]
    }
  }
  list node $x $y $children
}

# Insert the buffers from the leaves up, each taking its loads off the reset
# net, which insert_buffer wants as STA pins. A child farther than the span
# gets repeaters on the way, evenly spaced. Returns the buffer's input.
proc add_buffer {root loads cell x y} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [$root getName]]] {
    dict set pins [sta::sta_to_db_pin $pin] $pin
  }
  set name reset_tree_[incr ::reset_tree_count]
  insert_buffer -load_pins [lmap load $loads {dict get $pins $load}] -buffer_cell $cell \
    -location [list [expr {$x / $::reset_tree_units}] [expr {$y / $::reset_tree_units}]] -buffer_name $name -net_name $name
  foreach iterm [[[lindex $loads 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  lappend ::reset_tree_buffers $inst
  $inst findITerm A
}
proc build_tree {tree root depth} {
  lassign $tree kind x y children
  if {$depth == 0} {
    lassign $::reset_tree_driver x y
  }
  set repeater [lindex $::env(SMU_RESET_TREE_BUFFERS) 1]
  if {$kind eq "leaf"} {
    set loads $children
    set levels 1
  } else {
    set loads {}
    set levels 0
    foreach child $children {
      lassign [build_tree $child $root [expr {$depth + 1}]] load child_x child_y child_levels
      set stages [expr {int(ceil((abs($child_x - $x) + abs($child_y - $y)) / $::reset_tree_span)) - 1}]
      for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {$stage / double($stages + 1)}]
        set load [add_buffer $root [list $load] $repeater \
          [expr {$x + ($child_x - $x) * $share}] [expr {$y + ($child_y - $y) * $share}]]
      }
      lappend loads $load
      set levels [expr {max($levels, $child_levels + $stages + 1)}]
    }
  }
  set cell [lindex $::env(SMU_RESET_TREE_BUFFERS) [expr {$kind eq "leaf" ? 0 : 1}]]
  list [add_buffer $root $loads $cell $x $y] $x $y $levels
}

set points {}
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend points [list $iterm $x $y]
}
set ::reset_tree_units [$block getDbUnitsPerMicron]
set ::reset_tree_driver [list [$driver_box xCenter] [$driver_box yCenter]]
set ::reset_tree_count 0
set ::reset_tree_buffers {}
set ::reset_tree_span [expr {$::env(SMU_RESET_TREE_SPAN) * $::reset_tree_units}]
set tree [plan_tree $points $fanout $::reset_tree_span]
set depth [lindex [build_tree $tree $root 0] 3]

# Keep repair from rebuilding the tree, once it is wired.
foreach inst $::reset_tree_buffers {
  $inst setDoNotTouch 1
}
puts "reset_tree: [llength $::reset_tree_buffers] buffers, [llength $sinks] sinks at most $depth buffers from [$root getName]"
