# Lane partition layout settings

export DESIGN_NAME = acq_lane
export DESIGN_NICKNAME = acq_lane
MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Outline, derived in the specification's Floorplan section
export LANE_WIDTH = 1280.16
export LANE_HEIGHT = 1334.34
export DIE_AREA = 0 0 $(LANE_WIDTH) $(LANE_HEIGHT)
export CORE_AREA = 4.8 7.56 1275.36 1326.78
export UTILIZATION_TARGET = 62

# Floorplan hooks
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_lane.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_lane.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_lane.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_lane.tcl

# Metal1 to Metal5 and TopMetal1
export MAX_ROUTING_LAYER = TopMetal1

# Ports
export LANE_CLOCK = clk

# Scan
export SCAN_ENABLE = scan_en
export SCAN_INPUTS = scan_in[0] scan_in[1] scan_in[2] scan_in[3]
export SCAN_OUTPUTS = scan_out[0] scan_out[1] scan_out[2] scan_out[3]
# Keep the registered test controls off the chains, so shifting never changes the test mode
# Keep the reset copies off too: lane_rst is high in internal test and sets them, which would cut a chain.
export SCAN_EXCLUDE = test_mode_held* intest_held* extest_held* quiet_held* reset_lane* reset_fft* reset_excision* reset_code* reset_ifft*

# Placement
export PLACE_DENSITY = 0.68

# Clock tree, with its skew bounded and repaired again on the routed clock nets
# Unbounded, global routing of the clock took the tree from 0.09 to 0.23 ns of skew, and the SRAM
# read paths and the transform multipliers lost up to 0.13 ns of setup at sign-off.
export CTS_MAX_SKEW = 0.1
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE)

# Let the leaves of the tree aim at a slew of about 125 ps at the slow corner in place of 84 ps
# The tree then takes about 2 mW less in each lane at peak, and sign-off's 150 ps limit on clock
# pin slew applies at the typical corner.
export CTS_LEAF_SLEW_SCALE = 1.5

# Repair setup after the tree to a margin of 0.1 ns
# With the delay lines' and twiddle pipelines' clock gates, repair to zero left the transform and
# code multipliers at +0.017 ns at sign-off; with this margin sign-off read +0.154 ns.
export SETUP_SLACK_MARGIN = 0.1

# Reroute the nets round any marker that the routed repair leaves
# The routed clock tree repair once left two TopMetal1 spacing markers on a hold buffer's net,
# which the router's own clean-up gave up on.
export ROUTE_ECO = 1
