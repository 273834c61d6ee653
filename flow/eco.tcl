# Post-route repair

read_db $::env(SMU_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(SMU_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SMU_SDC_FILE)
set_propagated_clock [all_clocks]

# Time the routed wires from the route stage's extraction, at the capacitance
# that each corner is signed off with. Extracting here would drop the
# router's patches from the database.
read_spef -corner slow $::env(SMU_SPEF_SLOW)
read_spef -corner fast $::env(SMU_SPEF_FAST)

# Settings of the router's own repair, where the tools give them.
if {[info exists ::env(SMU_ECO_HOOK)]} {
  source $::env(SMU_ECO_HOOK)
}
foreach corner {slow fast} {
  puts "eco: before, $corner setup wns [format %.3f [worst_slack -max -corner $corner]] ns, hold wns [format %.3f [worst_slack -min -corner $corner]] ns"
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "eco: before, [regexp -all -line {VIOLATED} $limits] limit violations"

# Note each cell's master and place, and hold the placed ones.
set block [ord::get_db_block]
remove_fillers
set held {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

global_route -start_incremental

set ::reroute {}
set units [$block getDbUnitsPerMicron]
if {[info exists ::env(SMU_CLOCK_FOLLOWS)]} {
  source $::env(SMU_ROOT)/flow/eco_clock_chain.tcl
}

# Give each register clock pin that sees a slow edge a buffer of its own
# beside the pin, which on a bank lies far from the bank's origin. Its leaf
# wire detours round a bank, which the tree builder does not foresee.
set splits 0
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(SMU_ECO_CLOCK_SLEW)} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  set x [expr {[$box xCenter] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[$box yCenter] / double([$block getDbUnitsPerMicron])}]
  insert_buffer -buffer_cell $::env(SMU_ECO_CLOCK_BUFFER) -load_pins [list $pin] -location [list $x $y] \
    -buffer_name clock_split_$splits -net_name clock_split_$splits
  incr splits
}
puts "eco: $splits register clock pins given a buffer of their own for slow edges"

# Buffer every input port that meets logic directly, beside its pin.
if {[info exists ::env(SMU_ECO_PORT_BUFFER)]} {
  set ::env(SMU_PORT_BUFFER) $::env(SMU_ECO_PORT_BUFFER)
  source $::env(SMU_ROOT)/flow/port_buffers.tcl
  puts "eco: $port_buffers input ports buffered"
}

# Repair slew, load and timing, so that only new and resized cells move.
# Repair takes no single-strength buffer, because the routed detours round
# the banks are longer than its estimates.
set_dont_use $::env(SMU_ECO_DONT_USE)
repair_design -slew_margin $::env(SMU_ECO_SLEW_MARGIN) -cap_margin $::env(SMU_ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SMU_ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(SMU_ECO_HOLD_MARGIN) -skip_buffer_removal

# Repair the loads of the buffers that timing repair added.
repair_design -slew_margin $::env(SMU_ECO_SLEW_MARGIN) -cap_margin $::env(SMU_ECO_CAP_MARGIN)

# Repair hold once more, because a driver sized up for its load can speed up
# a path that hold repair has just padded.
repair_timing -hold -hold_margin $::env(SMU_ECO_HOLD_MARGIN) -skip_buffer_removal

# Give each driver that still breaks a limit on its extracted wire the next
# strength of its cell, since repair judges those wires by its own estimate.
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set upsized {}
foreach line [split $limits "\n"] {
  if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {$pin eq ""} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $upsized [$inst getName]] || ![regexp {^(.*_)([0-9]+)$} $master -> stem strength]} {
    continue
  }
  foreach stronger [list [expr {$strength * 2}] [expr {$strength + 1}]] {
    if {[[ord::get_db] findMaster $stem$stronger] ne "NULL"} {
      replace_cell [$inst getName] $stem$stronger
      dict set upsized [$inst getName] $stem$stronger
      break
    }
  }
}
puts "eco: [dict size $upsized] drivers upsized against their extracted loads"
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Unroute every net on a cell that is new, resized or moved.
set changed 0
set nets {}
set causes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  incr changed
  if {![info exists before($name)]} {
    dict incr causes "new [regsub {_?[0-9]+$} [regsub {^input_.*} $name input_port] {}]"
  } elseif {[lindex $before($name) 0] ne [lindex $now 0]} {
    dict incr causes resized
  } else {
    dict incr causes moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $::reroute {
  dict set nets [$net getName] $net
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [array names before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
    dict incr causes "removed [regsub {_?[0-9]+$} $name {}]"
  }
}
puts "eco: $changed cells new, resized, moved or removed, [dict size $nets] nets to route again"
foreach cause [lsort [dict keys $causes]] {
  puts "eco: cause $cause, [dict get $causes $cause] cells"
}
global_route -end_incremental

# Route those nets, mend antennas and fill the rows again.
set drc_report $::env(SMU_ECO_DIR)/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
}
check_antennas

# Route again the nets that a fresh check still finds at fault, since the
# route's own count can miss a fault that its last pass made.
set check_report $::env(SMU_ECO_DIR)/eco_check.rpt
for {set round 1} {$round <= 3} {incr round} {
  detailed_route -check_only -output_drc $check_report
  set file [open $check_report]
  set names {}
  foreach {match name} [regexp -all -inline -line {net:(\S+)} [read $file]] {
    lappend names [string map {\\ {}} $name]
  }
  close $file
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets $net
    }
  }
  puts "eco: check $round, [llength $nets] nets at fault"
  if {![llength $nets]} {
    break
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $drc_report -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(SMU_ECO_DB)
