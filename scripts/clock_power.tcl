# Clock sinks and clock power of one level

read_db $::env(SMU_DB)
foreach lib $::env(SMU_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SMU_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SMU_SPEF)

# Count the flops of each clock, spares apart, and leave the clock gates out.
set block [ord::get_db_block]
source $::env(SMU_ROOT)/flow/scan.tcl
set sinks {}
set spares {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set port [scan::clock_port $clock]
  if {$port eq ""} {
    set port "none"
  }
  if {[string match spare_* [$inst getName]]} {
    dict incr spares $port
  } else {
    dict incr sinks $port
  }
}
dict for {port count} $sinks {
  set extra [expr {[dict exists $spares $port] ? [dict get $spares $port] : 0}]
  puts "clock-power: $port clocks $count flops and $extra spare flops"
}
dict for {port count} $spares {
  if {![dict exists $sinks $port]} {
    puts "clock-power: $port clocks $count spare flops and no other register"
  }
}

# Vectorless power at the typical corner: every clock toggles at its rate,
# every other net at the tool's default activity, so only differences count.
set_power_activity -input -activity 0.1
with_output_to_variable total {report_power -digits 6}
foreach line [split $total "\n"] {
  if {[regexp {^(Clock|Sequential|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
    puts "clock-power: group [string tolower $group] [format %.3f [expr {$sum * 1e3}]] mW"
  }
}
set spare_flops [get_cells -quiet spare_*_sdfrbpq_*]
if {[llength $spare_flops]} {
  with_output_to_variable report {report_power -instances $spare_flops -digits 6}
  set sum 0.0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+spare_} $line -> internal switching leakage total]} {
      set sum [expr {$sum + $total}]
    }
  }
  puts "clock-power: [llength $spare_flops] spare scan flops [format %.4f [expr {$sum * 1e3}]] mW"
}
