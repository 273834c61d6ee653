# Wire capacitance at the sign-off's scaling

# The sign-off times the slow corner at 1.12 times the extracted capacitance
# and the fast corner at 0.88, and the post-route repair works at those
# values. Scale the platform's per-layer estimates the same way at each
# corner, so that repair before routing aims at the same loads.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $file] "\n"]
close $file
foreach {corner factor} $::env(SMU_CAP_SCALE) {
  foreach line $lines {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc $kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
}
