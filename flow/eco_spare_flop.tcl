# Spare scan flops in a gate patch

namespace eval spare_flop {}

proc spare_flop::is_scan {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# Follow a clock pin back to its port, noting whether a clock gate lies on the way.
proc spare_flop::clock_source {iterm} {
  set gated 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gated]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set gated 1
    }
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
      return [list "" $gated]
    }
    set iterm [lindex $inputs 0]
  }
}

proc spare_flop::loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The nearest leaf of a domain's free clock that has room for one more sink.
proc spare_flop::nearest_leaf {domain spare} {
  lassign [centre $spare] x y
  set best ""
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL" || $inst eq $spare} {
      continue
    }
    set net [$clock getNet]
    if {[llength [$net getBTerms]] || [loads $net] >= 8} {
      continue
    }
    lassign [clock_source $clock] port gated
    if {$port ne $domain || $gated} {
      continue
    }
    lassign [centre $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Pins that continue a chain from a net: scan inputs of flops and blocks, and scan_out ports.
proc spare_flop::chain_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [string match {scan_in\[*\]} $pin]} {
      lappend pins $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend pins $bterm
    }
  }
  return $pins
}

proc spare_flop::join_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

proc spare_flop::drop_if_empty {net} {
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# The nearest flop of a domain whose scan input is a chain link, the patch's own cells left out.
proc spare_flop::nearest_link {domain spare patched} {
  lassign [centre $spare] x y
  set best ""
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {![is_scan $inst] || $inst in $patched || [[$inst findITerm SCD] getNet] eq "NULL"} {
      continue
    }
    if {[lindex [clock_source [$inst findITerm CLK]] 0] ne $domain} {
      continue
    }
    lassign [centre $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Join a spare scan flop to its function and move it between chains. The
# clock pin takes the named net, or with @DOMAIN the nearest free leaf of
# that domain. The flop leaves its old chain when its domain changes, its
# neighbours' scan pins joined, and then opens a link of the new domain's
# nearest chain, or the one that scan_link names. A flop of an unscanned
# domain only leaves, with its scan pins on the cluster's tie-low net.
proc spare_flop::move {name spare pins attributes patched} {
  set old_domain [lindex [clock_source [$spare findITerm CLK]] 0]
  set previous [[$spare findITerm SCD] getNet]
  set old_output [[$spare findITerm Q] getNet]
  set followers [chain_pins $old_output]

  # clock pin
  if {![dict exists $pins CLK]} {
    fail "$name names no clock for [$spare getName]"
    return
  }
  set clock [dict get $pins CLK]
  if {[string index $clock 0] eq "@"} {
    set leaf [nearest_leaf [string range $clock 1 end] $spare]
    if {$leaf eq ""} {
      fail "$name asks for a leaf of [string range $clock 1 end], which has no free leaf with room for a sink"
      return
    }
    set clock [$leaf getName]
  } elseif {[find_object Net $clock] eq "NULL"} {
    fail "$name names clock net $clock, which is not in the base"
    return
  }
  attach [$spare findITerm CLK] $clock
  set domain [lindex [clock_source [$spare findITerm CLK]] 0]
  if {$domain eq ""} {
    fail "$name: clock net $clock leads back to no clock port"
    return
  }

  # function pins; the reset stays tied high unless the patch names one
  foreach pin {D Q RESET_B} {
    if {[dict exists $pins $pin]} {
      attach [$spare findITerm $pin] [dict get $pins $pin]
    } elseif {$pin ne "RESET_B"} {
      fail "$name leaves spare pin $pin of [$spare getName] unnamed"
      return
    }
  }
  set output [[$spare findITerm Q] getNet]

  # Stay on the chain within the same domain, unless the patch names a link.
  if {![info exists ::env(SMU_SCAN_CLOCKS)]} {
    fail "$name: SMU_SCAN_CLOCKS does not name the scanned clocks"
    return
  }
  set scanned [expr {$domain in $::env(SMU_SCAN_CLOCKS)}]
  if {$domain eq $old_domain && ![dict exists $attributes scan_link]} {
    join_pins $followers $output
    drop_if_empty $old_output
    puts "eco-map: $name stays on its chain of $domain"
    return
  }

  # Leave the old chain.
  join_pins $followers $previous
  drop_if_empty $old_output
  if {!$scanned} {
    regexp {^spare_(\d+)_} [$spare getName] -> cluster
    set low ""
    set fewest 9
    foreach net [$::block getNets] {
      if {[string match spare_${cluster}_low_* [$net getName]] && [loads $net] < $fewest} {
        set low $net
        set fewest [loads $net]
      }
    }
    if {$low eq ""} {
      fail "$name: cluster $cluster has no tie-low net for the scan pins"
      return
    }
    foreach pin {SCD SCE} {
      attach [$spare findITerm $pin] [$low getName]
    }
    puts "eco-map: $name leaves the chain of $old_domain for $domain, which is not scanned"
    return
  }

  # Open a link of the new domain.
  if {[dict exists $attributes scan_link]} {
    set link [find_object Inst [dict get $attributes scan_link]]
    if {$link eq "NULL" || ![is_scan $link] || [[$link findITerm SCD] getNet] eq "NULL"} {
      fail "$name: scan_link [dict get $attributes scan_link] is no chain link of the base"
      return
    }
    if {[lindex [clock_source [$link findITerm CLK]] 0] ne $domain} {
      fail "$name: scan_link [dict get $attributes scan_link] is on a chain of another clock than $domain"
      return
    }
  } else {
    set link [nearest_link $domain $spare $patched]
    if {$link eq ""} {
      fail "$name: $domain has no chain link"
      return
    }
  }
  set link_net [[$link findITerm SCD] getNet]
  attach [$spare findITerm SCD] [$link_net getName]
  set link_pin [$link findITerm SCD]
  $link_pin disconnect
  $link_pin connect $output
  puts "eco-map: $name leaves the chain of $old_domain and joins one of $domain ahead of [$link getName]"
}
