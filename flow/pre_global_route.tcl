# Global routing hook

# Keep less of each layer in reserve above Metal2 than at placement
# The top's spine carries all of its east-west wiring between macro walls, and the detailed
# router needs no more than this reserve to finish.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3-$::env(MAX_ROUTING_LAYER) $::env(UPPER_LAYER_ADJUSTMENT)

# Guard the lanes' pins at the top
if {[info exists ::env(BLOCK_ANTENNAS)]} {
  source $::env(FLOW_DIR)/lane_antennas.tcl
}
