# Reset tree depth

read_db $::env(SMU_DB)
set block [ord::get_db_block]

# Find the root as the tree script does: the port, or the gate after the synchronizer.
set root ""
if {[info exists ::env(SMU_RESET_PORT)]} {
  set bterm [$block findBTerm $::env(SMU_RESET_PORT)]
  if {$bterm ne "NULL"} {
    set root [$bterm getNet]
  }
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $::env(SMU_RESET_SOURCE) [$inst getName]]} {
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set output [[$iterm getInst] findITerm X]
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] && $output ne "NULL"} {
          set root [$output getNet]
        }
      }
    }
  }
}
if {$root eq "" || $root eq "NULL"} {
  puts "reset-depth: FAIL, no reset root found"
  exit 1
}

# Walk the buffers and inverters level by level, counting planned and other buffers on the way.
set frontier [list [list $root 0 0]]
set sinks 0
set buffers 0
set planned 0
set depth 0
set deepest_other 0
set worst_sink ""
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net level others
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
        incr buffers
        set is_planned [string match reset_tree_* [$inst getName]]
        incr planned $is_planned
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        lappend next [list [$output getNet] [expr {$level + 1}] [expr {$others + !$is_planned}]]
        continue
      }
      incr sinks
      if {$level >= $depth} {
        set depth $level
        set deepest_other $others
        set worst_sink "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set frontier $next
}
puts "reset-depth: [$root getName] reaches $sinks sinks through $buffers buffers and inverters, $planned of them planned"
puts "reset-depth: deepest sink $worst_sink, $depth buffers from the root, $deepest_other of them not planned"
