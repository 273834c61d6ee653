# Abstract and timing views of a hardened level

read_db $::env(SMU_DB)
foreach lib $::env(SMU_LIBS) {
  read_liberty $lib
}

# A routed layout is timed through its tree with its extracted parasitics.
if {[info exists ::env(SMU_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SMU_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SMU_SPEF)
} else {
  read_sdc $::env(SMU_SDC_FILE)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# timing view of this corner
set design [expr {[info exists ::env(SMU_DESIGN)] ? $::env(SMU_DESIGN) : "smu_partition"}]
set corner $::env(SMU_CORNER)
write_timing_model -library_name ${design}_$corner $::env(SMU_VIEWS)/${design}_$corner.lib
puts "abstract: wrote the $corner timing view"

# abstract once, with the supply straps as pins
if {$corner eq "slow"} {
  set lef $::env(SMU_VIEWS)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "abstract: wrote the LEF"
}

# A partition's TopMetal1 holds only the supply pins, so open it for the top's vias onto them.
if {$corner eq "slow" && $design eq "smu_partition"} {
  set file [open $lef]
  set text [read $file]
  close $file
  regsub {(\n    LAYER TopMetal1 ;\n\s+RECT[^;]*;)(\n\s+END\n\s*END)} $text {\2} text
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "abstract: opened TopMetal1 over the supply pins"
}
