# Cells by module of one level

# Keep every module at its own borders, so that each is built alone.
set_keep_hierarchy -all -ports

# Run the level's own synthesis, whose cell report then lists each module.
source $::env(SMU_ROOT)/tools/synth.tcl
