# Column regions released after global placement

# Timing-driven placement adds buffers that belong to no region, and the
# regions keep them out of the channel even where every pin they join lies
# in one column or on the column's banks. Move each such cell to the middle
# of its column pins, a few times over so that chains of them follow.
set block [ord::get_db_block]
set column {}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match column_* [$group getName]]} {
    dict set column $inst [$group getName]
  }
}
set moved 0
for {set pass 0} {$pass < 4} {incr pass} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $column $inst] || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set own ""
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set own none
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [string match RM_* [[$peer getMaster] getName]]} {
          continue
        }
        if {![dict exists $column $peer] || ($own ne "" && $own ne [dict get $column $peer])} {
          set own none
          break
        }
        set own [dict get $column $peer]
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {$own eq "none"} {
        break
      }
    }
    if {$own ne "" && $own ne "none"} {
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      dict set found $inst $own
    }
  }
  if {![dict size $found]} {
    break
  }
  set column [dict merge $column $found]
  incr moved [dict size $found]
}
puts "release_columns: $moved cells of the columns' own nets moved into their column"

# The regions only steer global placement. Held through legalization and
# repair, they would keep the buffers and clock cells that later steps add
# for the columns out of the channel, and their wires would cross the banks.
set released 0
foreach group [$block getGroups] {
  if {[string match column_* [$group getName]]} {
    odb::dbGroup_destroy $group
    incr released
  }
}
foreach region [$block getRegions] {
  if {[string match column_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
puts "release_columns: $released column groups released"
