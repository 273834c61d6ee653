# Global routing capacity

# Reserve capacity layer by layer here rather than at the floorplan, so that
# the placer does not inflate cells by the same amounts.
foreach {layer adjustment} $::env(SMU_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair after global routing reads the sign-off's capacitance.
source $::env(SMU_ROOT)/flow/wire_rc.tcl
