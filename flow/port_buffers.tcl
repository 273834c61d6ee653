# Input port buffers

# Buffer every input port that meets logic directly, beside its pin. Before
# routing, also keep repair from taking out the port buffers that are there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_buffers 0
set family [regsub {_[0-9]+$} $::env(SMU_PORT_BUFFER) {}]_*
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match $family [$first getName]]} {
    if {[info exists ::env(SMU_PORT_BUFFER_KEEP)]} {
      [[lindex $loads 0] getInst] setDoNotTouch 1
    }
    continue
  }
  set box [$bterm getBBox]
  set name input_[regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _]
  insert_buffer -buffer_cell $::env(SMU_PORT_BUFFER) -net [$net getName] \
    -location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]] \
    -buffer_name $name -net_name $name

  # Keep repair before routing from taking it out again.
  if {[info exists ::env(SMU_PORT_BUFFER_KEEP)]} {
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  incr port_buffers
}
