# Top-level global routing hook

source $::env(FLOW_DIR)/pre_global_route.tcl

# Keep more of TopMetal1 in reserve
# Over the SRAMs TopMetal1 is the only vertical layer left, and at their pin edges the
# detailed router was left with more nets than TopMetal1 tracks.
set_global_routing_layer_adjustment TopMetal1 $::env(TOP_LAYER_ADJUSTMENT)

# Repair setup at global routing with a margin
# Sign-off extracts the slow corner with 12% more capacitance than the flow. The memory BIST's
# expected data crosses the spine from single flops and missed setup by 0.12 ns at sign-off only,
# with a slack above what the routed repair works on. A slew limit of 0.75 ns on every net closed
# it but added 2,134 buffers, which left a spacing marker over a capture bank.
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_MARGIN)
