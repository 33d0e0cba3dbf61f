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
export SCAN_EXCLUDE = test_mode_held* intest_held* extest_held* quiet_held*

# Placement
export PLACE_DENSITY = 0.68
