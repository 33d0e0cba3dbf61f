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

# Outline, derived in the specification's Floorplan section
export DIE_AREA = 0 0 3080.16 3446.88
export CORE_AREA = 60 83.16 3020.16 3364.20
export UTILIZATION_TARGET = 62
export ROW_SHIFT = 360
export LANE_CHANNEL = 39.84
export SPINE_HEIGHT = 612.36
export CAPTURE_PIN_CHANNEL = 100
export KEEPOUT_SIZE = 320

# Floorplan hooks
export FOOTPRINT_TCL = $(FLOW_DIR)/pins_top.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_top.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_top.tcl
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_top_finish.tcl
# Slits in the wide supply metal, laid on the routed database ahead of the final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pdn_top_pairs.tcl

# Supply taps: x of three TopMetal2 straps for VDD, then for VSS
export SUPPLY_TAPS = {450 1530 2610} {510 1470 2550}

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
# The lane resets, the core reset and the port ready flag stay plain flops too. In capture they
# would load different bits, so the lanes would leave reset apart and set their compare flags.
# The BIST bus copies of the lanes stay off too: loaded from the chains, each lane's copy holds other
# bits, so the lanes capture apart and set their compare flags.
export SCAN_EXCLUDE = u_wrapper_port.* u_test_seq.* u_test_rst_sync.* u_compare_sync.* u_scan_compare.* lane_rst* core_rst* port_ready* g_bist_*

# Wire capacitance of each corner as sign-off scales it, for every estimate of the flow
export CORNER_CAP_SCALES = slow 1.12 fast 0.88

# Placement, with capacitance and slew repaired to sign-off's extraction
# Sign-off extracts the slow corner with 12% more capacitance than the flow, and two nets that
# the flow left just under 300 fF read 303 and 314 fF there. The margins hold at placement and
# after the clock tree, and global routing repairs without them, since its extra buffers once
# left router markers over the capture banks.
export PLACE_DENSITY = 0.68
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair_top.tcl
# A port buffer farther than this from its pin is moved to it after placement
export PORT_BUFFER_REACH = 20

# Capture banks' write paths in their own pin channels, left off
# Global placement leaves part of bank 0's write multiplexer and write buffer in the strip south of
# the stack, and other banks' in the far channel, so their wires cross the banks on TopMetal1.
# Moved into the pin channels, they took global routing's edges short of tracks to 0 as the test
# clock registers alone do, but the routed clean-up of the release netlist then left 561 markers
# on TopMetal1 and Metal5 over capture banks 1 and 2 (record "Congestion of the top").
export CAPTURE_WRITE_PATHS = 0

# Clock trunk to the lanes and diodes at their pins
# The tree builder's own rules would cover the whole tree here, because the lanes fill most of
# the core, and the spine has no room for that. Only the trunk gets a wide rule.
export CTS_MAX_SKEW = 0.25
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none
export CLOCK_TRUNK_PIN = clk
export POST_CTS_REPAIR_DESIGN = 1
# Buffer the side inputs over 0.3 ns of slew on paths within 0.6 ns of setup after the tree
# Buffered after routing instead, they left hundreds of router markers over the capture banks.
export SIDE_SLEW = 0.3 sg13g2_buf_4
export SIDE_SLEW_SLACK = 0.6
# Hold the scan and test nets to the limits with this margin after the tree too
export LIMITS_EVERY_MODE = 15
export BLOCK_ANTENNAS = 1

# Test clock registers where placement puts them, on strong buffers
# Placement leaves them in the strip south of the capture stack, beside the test logic. Gathered in
# the pocket by the test pins (TEST_CLOCK_AREA = 335 330 420 420), their nets crossed the stack's
# south-west corner, where global routing was left with edges short of tracks. Insertion rises
# from 0.5 to 1.0 ns, which the wrapper port's budgets at 40 ns absorb.
export TEST_CLOCK = tck
export TEST_CLOCK_AREA =
export TEST_CLOCK_BUFFERS = sg13g2_buf_16 sg13g2_buf_8

# Global routing, with more of TopMetal1 kept free and margin on the antennas at the lane pins
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route_top.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route_top.tcl
export TOP_LAYER_ADJUSTMENT = 0.3
export STACK_LAYER_ADJUSTMENT = 0.5
export LANE_ANTENNA_MARGIN = 15
export GRT_SETUP_MARGIN = 0.25

# Repair margins on extracted wires
# Sign-off extracts with the rules' capacitance 12% higher at the slow corner and 12% lower at
# the fast one, while the flow extracts at nominal. On the spine's long nets that costs up to
# 0.25 ns of setup and a few ps of hold, so the routed top is repaired to these margins. Placement
# keeps no setup margin, because the extra buffers moved the placement and crowded the west end
# of the capture stack past what the detailed router could clear. At normal effort the repair
# stopped at 0.13 ns, judging further gains too dear in area, so it runs at high effort and takes
# every gain.
export ROUTED_SETUP_MARGIN = 0.35
export ROUTED_HOLD_MARGIN = 0.08
export ROUTED_EFFORT = high
export ROUTED_REPAIR_ARGS = -all_gains -more_rounds -rounds 6

# Reroute the nets round any marker or antenna violation that routing leaves
# On the 83 um margins one TopMetal1 spacing marker over the spine and two antenna violations
# were left after the router's own clean-up.
export ROUTE_ECO = 1

# Move each spine SRAM's clock pin up its branch by the lead that evens its read and write slack,
# within 0.2 and 0.5 ns ahead of its earliest read register, since the read takes 5.5 ns of the
# period and the tree balances the banks as plain sinks. With no least lead, sign-off read a bank's
# read 0.046 ns short, where the flow read it met.
export SRAM_CLOCK_LEAD = 0.2
export SRAM_CLOCK_BUFFER = sg13g2_buf_8
export SRAM_CLOCK_WEAK_DRIVERS = sg13g2_buf_1 sg13g2_buf_2
export SRAM_CLOCK_BUFFER_DELAY = 0.15
export SRAM_CLOCK_MAX_LEAD = 0.5
export SRAM_CLOCK_REACH = 300

# Aim at this clock slew at the slow corner on the routed tree, about 120 ps at the typical corner,
# and buffer the clock pins still over it
export ROUTED_CLOCK_SLEW = 0.15
export ROUTED_CLOCK_BUFFER = sg13g2_buf_8
export ROUTED_CLOCK_REACH = 50

# Repair the routed top on its wires extracted and scaled as sign-off does
# The router's own extraction reads about 5% more capacitance than sign-off's on the same wires,
# so the route clean-up takes sign-off's extractor for its own readings.
export ROUTED_CAP_SCALES = $(CORNER_CAP_SCALES)
export PARASITICS_EXTRACTOR = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
export ROUTED_LIMIT_MARGIN = 5
export ROUTED_LIMIT_ROUNDS = 3

export ROUTED_ECO_SETUP_MARGIN = 0.1
# Price 1% of the period at 20% of area in the ECO stage's repairs
# At the tool's own price the repairs stopped 0.16 ns short on the report FIFO's read, with cells of
# the smallest size driving up to 164 fF, judging each further step dearer than it gained, while
# two-thirds of the core's rows stood free. From the same global routes sign-off then read that
# path at +0.065 ns.
export ROUTED_AREA_PER_PERIOD = 20
# Make the leaf buffer of a port register clocked over 0.35 ns past the port registers' mean a
# sg13g2_buf_8, if it is one of the small ones; see the ECO stage. Sign-off's limit is 0.5 ns, and
# on the build that read 0.505 ns there the flow's own arrivals put the latest 0.41 ns past the mean.
export ROUTED_PORT_LEAF = 0.35 sg13g2_buf_8
export ROUTED_PORT_WEAK = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export ROUTED_PORT_INPUTS = smp_tvalid smp_tdata[*] smp_tlast cmd_tvalid cmd_tdata[*] cmd_tlast rpt_tready
export ROUTED_PORT_OUTPUTS = smp_tready cmd_tready rpt_tvalid rpt_tdata[*] rpt_tlast rpt_symbol_done
# Bound the core reset from its synchronizer's last register to every reset pin, for scan shift
export ROUTED_RESET_BOUND = u_rst_sync.sync$$_DFF_PN0_ 4.5
# Ask for 0.6 ns more setup at the lanes' clock gates after routing
export ROUTED_GATE_SETUP_MARGIN = g_lane_gate*.u_gate.u_cell/CLK 0.6
export SCAN_INPUT_DELAY_CELL = sg13g2_dlygate4sd1_1

# Repair setup and pad hold on the paths that only scan shift times, on the routed wires
export TEST_MODES = shift
export TEST_HOLD_CELL = sg13g2_dlygate4sd1_1
