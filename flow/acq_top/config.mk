# Top level layout settings

export DESIGN_NAME = acq_top
export DESIGN_NICKNAME = acq_top
MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Lane views from the lane's own run
LANE_VIEWS = $(abspath $(WORK_HOME)/../../acq_lane/abstract)
BLOCK_LEF_VIEWS = $(LANE_VIEWS)/acq_lane.lef
BLOCK_SLOW_VIEWS = $(LANE_VIEWS)/acq_lane_slow.lib
BLOCK_FAST_VIEWS = $(LANE_VIEWS)/acq_lane_fast.lib
BLOCK_TYP_VIEWS = $(LANE_VIEWS)/acq_lane_typ.lib

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Routed lane layout for the stream
export ADDITIONAL_GDS += $(abspath $(WORK_HOME)/../../acq_lane/final.gds)

# Outline, derived in the floorplan document
export DIE_AREA = 0 0 3080.16 3325.92
export CORE_AREA = 60 60.48 3020.16 3265.92
export UTILIZATION_TARGET = 62
export ROW_SHIFT = 360
export LANE_CHANNEL = 39.84
export SPINE_HEIGHT = 536.76
export KEEPOUT_SIZE = 320

# Floorplan hooks
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_top.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_top.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_top.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_top_finish.tcl

# Supply taps: x of three TopMetal2 straps for VDD, then for VSS
export SUPPLY_TAPS = {450 1530 2610} {390 1470 2550}

# Metal1 to TopMetal1 for signals, TopMetal2 for supply only
export MAX_ROUTING_LAYER = TopMetal1

# Port families by edge
export WEST_PORTS = smp_* rst_n clk
export EAST_PORTS = cmd_* rpt_*
export SOUTH_PORTS = test_* tck
export TOP_CLOCK = clk

# Scan: the top's own chains, with the test access logic left off them
export SCAN_ENABLE = test_scan_en
export SCAN_INPUTS = test_scan_in[4] test_scan_in[5] test_scan_in[6] test_scan_in[7]
export SCAN_OUTPUTS = test_scan_out[4] test_scan_out[5] test_scan_out[6] test_scan_out[7]
export SCAN_PORT_GATE = u_test_seq.test_mode*
export SCAN_EXCLUDE = u_wrapper_port.* u_test_seq.* u_test_rst_sync.* u_compare_sync.* u_scan_compare.*

# Placement
export PLACE_DENSITY = 0.68

# Clock trunk to the lanes and diodes at their pins
# The tree builder's own rules would cover the whole tree here, because the lanes fill most of
# the core, and the spine has no room for that. Only the trunk gets a wide rule.
export CTS_MAX_SKEW = 0.25
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none
export CLOCK_TRUNK_PIN = clk
export BLOCK_ANTENNAS = 1
