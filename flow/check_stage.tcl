# Flow checks after global placement

read_db $::env(SMU_DB)
foreach lib $::env(SMU_LIBS) {
  read_liberty $lib
}
set failures 0

# Read the constraints; a name that matches nothing is a warning in the log.
read_sdc $::env(SMU_SDC_FILE)

# every endpoint constrained
# The timer prints nothing when none is left, so an empty report passes only
# over a timing graph that has endpoints, and any other text fails.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set lines [split [string trim $text] "\n"]
set endpoints [sta::endpoint_count]
set header [lindex $lines 0]
if {[regexp {^Warning: There is 1 unconstrained endpoint\.$} $header]} {
  set count 1
} elseif {![regexp {^Warning: There are (\d+) unconstrained endpoints\.$} $header -> count]} {
  set count ""
}
set names [lmap line [lrange $lines 1 end] {string trim $line}]
if {[string trim $text] eq "" && $endpoints > 0} {
  puts "check: PASS every endpoint is constrained, none of $endpoints unconstrained"
} elseif {[string trim $text] eq ""} {
  puts "check: FAIL the timing graph has no endpoints"
  incr failures
} elseif {$count eq ""} {
  puts "check: FAIL unreadable unconstrained endpoint report over $endpoints endpoints: [string range $header 0 80]"
  incr failures
} else {
  puts "check: FAIL $count unconstrained [expr {$count == 1 ? "endpoint" : "endpoints"}] ([llength $names] listed): [lrange $names 0 4]"
  incr failures
}

# macros fixed inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  set legal [expr {[$inst getPlacementStatus] eq "FIRM"
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin]
        && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      set legal 0
    }
  }
  lappend boxes $box
  puts "check: [expr {$legal ? "PASS" : "FAIL"}] macro $name [$inst getPlacementStatus] at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
  incr failures [expr {!$legal}]
}

# every supply pin on a supply net, and the grid in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open
      }
    }
  }
}
puts "check: [expr {$open ? "FAIL" : "PASS"}] $open supply pins off their supply net"
incr failures [expr {$open > 0}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning}]} {
    puts "check: FAIL the $net grid is not connected"
    incr failures
  } else {
    puts "check: PASS the $net grid reaches every macro and strap"
  }
}

puts "check: $failures failed"
if {$failures} {
  exit 1
}
