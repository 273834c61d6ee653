# Gate patch mapped onto spare cells

read_db $::env(SMU_ECO_BASE_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failed 0

proc fail {message} {
  puts "eco-map: FAIL $message"
  set ::failed 1
}

# Find a base object by its netlist name, with or without escaped brackets.
proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

# read the patch netlist
set handle [open $::env(SMU_ECO_PATCH)]
set text [read $handle]
close $handle
regsub -all -line {//.*$} $text {} text
regsub {^\s*module\s+\w+\s*;} [string trim $text] {} text
regsub {endmodule\s*$} $text {} text
set gates {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }

  # Read the attributes ahead of a cell: spare_cluster, scan_link.
  set attributes {}
  if {[regexp {^\(\*\s*(.*?)\s*\*\)\s*(.*)$} $statement -> attribute_text statement]} {
    foreach pair [split $attribute_text ,] {
      if {[regexp {^\s*(spare_cluster|scan_link)\s*=\s*"?\\?([^"]*?)"?\s*$} $pair -> key value]} {
        dict set attributes $key $value
      } else {
        fail "cannot read attribute '[string trim $pair]'"
      }
    }
  }
  if {![regexp {^(\w+)\s+\\?(\S+)\s*\((.*)\)$} $statement -> master name body]} {
    fail "cannot read '$statement'"
    continue
  }
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*\\?([^)]*?)\s*\)} $body] {
    lappend pins $pin $net
  }
  lappend gates [list $master $name $pins $attributes]
}
puts "eco-map: [llength $gates] cells in $::env(SMU_ECO_PATCH)"

# Note every net's connections before the change.
proc connections {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend names "PIN/[$bterm getName]"
  }
  return [lsort $names]
}
foreach net [$block getNets] {
  set before([$net getName]) [connections $net]
}

# A spare is free while each input sits on a tie-low net and its output is open.
proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
}

# A spare scan flop sits on a clock leaf and a chain, so it is free while its D is tied.
source $::env(SMU_ROOT)/flow/eco_spare_flop.tcl
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[spare_flop::is_scan $inst]} {
    if {[tied [[$inst findITerm D] getNet]]} {
      lappend free $inst
    }
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied [$iterm getNet]]} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    lappend free $inst
  }
}
puts "eco-map: [llength $free] spare cells free before the patch"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xCenter] / $::units}] [expr {[$box yCenter] / $::units}]]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {[$box xCenter] / $::units}] [expr {[$box yCenter] / $::units}]]
}

proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [port_point $bterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
# Points that place a patch cell: every pin of the base nets that it joins,
# and the patch cells already mapped on its new nets.
proc known_points {gate} {
  lassign $gate master name pins
  set points {}
  set master_object [$::db findMaster $master]
  foreach {pin netname} $pins {
    if {$netname eq ""} {
      continue
    }
    set net [find_object Net $netname]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend points [centre [$iterm getInst]]
      }
      foreach bterm [$net getBTerms] {
        lappend points [port_point $bterm]
      }
    }
    foreach other [array names ::placed] {
      lassign $::placed($other) spare other_pins
      if {[lsearch -exact [dict values $other_pins] $netname] >= 0} {
        lappend points [centre $spare]
      }
    }
    # A buffer sits at its driver's end.
    set mterm [$master_object findMTerm $pin]
    if {[$mterm getIoType] eq "INPUT" && [string match sg13g2_buf_* $master] && [llength $points] > 0} {
      return [list [lindex $points 0]]
    }
  }
  return $points
}

# Map the patch cells in their order in the netlist, each to the nearest free
# spare of its kind. A cell with no placed neighbour yet waits for the others.
set db [ord::get_db]
set new_gates {}
foreach gate $gates {
  lassign $gate master name pins
  set inst [find_object Inst $name]
  if {$inst ne "NULL"} {
    if {[[$inst getMaster] getName] ne $master} {
      fail "$name is a [[$inst getMaster] getName], not a $master"
    }
    set existing($name) $inst
  } else {
    lappend new_gates $gate
  }
}
set waits 0
while {[llength $new_gates] > 0 && $waits <= [llength $new_gates]} {
  set gate [lindex $new_gates 0]
  set new_gates [lrange $new_gates 1 end]
  lassign $gate master name pins attributes
  set candidates $free
  if {[dict exists $attributes spare_cluster]} {
    set cluster [dict get $attributes spare_cluster]
    set candidates {}
    foreach spare $free {
      if {[string match spare_${cluster}_* [$spare getName]]} {
        lappend candidates $spare
      }
    }
    set points {{0 0}}
    if {[llength $candidates]} {
      set points [list [centre [lindex $candidates 0]]]
    }
  } else {
    set points [known_points $gate]
  }
  if {[llength $points] == 0} {
    lappend new_gates $gate
    incr waits
    continue
  }
  set waits 0
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  set choice ""
  set choice_distance 1e9
  foreach spare $candidates {
    if {[[$spare getMaster] getName] ne $master} {
      continue
    }
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $choice_distance} {
      set choice $spare
      set choice_distance $distance
    }
  }
  if {$choice eq "" && [dict exists $attributes spare_cluster]} {
    fail "no free $master in cluster [dict get $attributes spare_cluster] for $name"
    continue
  }
  if {$choice eq ""} {
    fail "no free $master for $name"
    continue
  }
  set free [lsearch -all -inline -exact -not $free $choice]
  set placed($name) [list $choice $pins]
  regexp {^spare_(\d+)_} [$choice getName] -> cluster
  puts [format "eco-map: %-24s %-16s -> %-24s cluster %2d at (%7.1f, %7.1f), %5.0f um from its neighbours" \
    $name $master [$choice getName] $cluster {*}[centre $choice] $choice_distance]
}
foreach gate $new_gates {
  fail "[lindex $gate 1] joins no placed cell"
}

# Note the span of every base net that the patch joins.
foreach gate $gates {
  foreach {pin netname} [lindex $gate 2] {
    set net [find_object Net $netname]
    if {$net ne "NULL"} {
      set base_span([$net getName]) [span $net]
    }
  }
}

# List the spares used, for the records and the layout picture.
set handle [open $::env(SMU_ECO_SPARES) w]
foreach name [lsort [array names placed]] {
  set spare [lindex $placed($name) 0]
  regexp {^spare_(\d+)_} [$spare getName] -> cluster
  puts $handle "[$spare getName] [[$spare getMaster] getName] $cluster $name"
}
close $handle

# Connect a pin to a net of the patch, creating the net if it is new.
proc attach {iterm netname} {
  $iterm disconnect
  if {$netname eq ""} {
    return
  }
  set net [find_object Net $netname]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $netname]
    $net setSigType SIGNAL
  }
  $iterm connect $net
}

foreach name [array names existing] {
  set gate [lsearch -exact -inline -index 1 $gates $name]
  foreach {pin netname} [lindex $gate 2] {
    attach [$existing($name) findITerm $pin] $netname
  }
}
# The logic spares are dont_touch, which holds their pins: lift it while they
# are joined, and set it again.
set patched [lmap name [array names placed] {lindex $placed($name) 0}]
foreach name [array names placed] {
  lassign $placed($name) spare pins
  if {[spare_flop::is_scan $spare]} {
    set gate [lsearch -exact -inline -index 1 $gates $name]
    spare_flop::move $name $spare $pins [lindex $gate 3] $patched
    continue
  }
  set master [$spare getMaster]
  set held [$spare isDoNotTouch]
  $spare setDoNotTouch 0
  foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pins $pin]} {
      fail "$name leaves spare input $pin of [$spare getName] unnamed"
      continue
    }
    attach [$spare findITerm $pin] [dict get $pins $pin]
  }
  $spare setDoNotTouch $held
}

# Every net whose connections changed is rerouted, so its wires go.
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  set now [connections $net]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  lappend changed $net
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength $now] > 9} {
    fail "$name has [expr {[llength $now] - 1}] loads, more than the fanout limit of 8"
  }
}
puts "eco-map: [llength $changed] nets changed"

# Give each changed net's span, and flag a long new net whose driver is weak.
set handle [open $::env(SMU_ECO_NETS) w]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  set name [$net getName]
  set note ""
  if {[info exists base_span($name)]} {
    set note [format ", %.0f um in the base" $base_span($name)]
  } elseif {![info exists before($name)] && [span $net] > $::env(SMU_ECO_LONG_NET) && $driver ne "sg13g2_buf_8"} {
    fail "new net $name spans [format %.0f [span $net]] um, over $::env(SMU_ECO_LONG_NET) um, without a buf_8"
  }
  puts [format "eco-map: net %-28s %2d pins, span %5.0f um, driven by %s%s" $name \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [span $net] $driver $note]
  puts $handle [$net getName]
}
close $handle

write_def $::env(SMU_ECO_PATCHED_DEF)
if {$failed} {
  exit 1
}
puts "eco-map: wrote $::env(SMU_ECO_PATCHED_DEF)"
