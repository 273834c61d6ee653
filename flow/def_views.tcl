# Database, netlist and parasitics read from a final DEF

set design $::env(SMU_DESIGN)
set out $::env(SMU_READ_DIR)
foreach lef $::env(SMU_READ_LEFS) {
  read_lef $lef
}
read_def $::env(SMU_READ_DEF)
write_db $out/$design.odb

# Leave out fill, taps, diodes and other cells without logic, as the flow's netlist does.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $out/$design.v -remove_cells $physical

# The platform's setRC.tcl must stay out of this session. Its set_layer_rc
# writes the via estimates (2 ohm a Via1 cut) into the technology, where the
# extraction takes each cut's resistance from. The technology LEF's values,
# the kit's documented maximum, are the ones that the sign-off extracts with.
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    puts "def-views: [$layer getName] [$layer getResistance] ohm a cut"
  }
}

# Extract with the platform's rules, which give the wires' resistance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SMU_RCX_RULES)
write_spef $out/$design.spef
puts "def-views: database, netlist and parasitics of $design in $out"
