# Layout settings common to both levels

export PLATFORM = ihp-sg13g2
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2

# Netlist and constraints come from the synthesis stage
export SYNTH_NETLIST_FILES = $(abspath $(WORK_HOME)/../synth/$(DESIGN_NAME).v)
export SDC_FILE = $(SDC_SOURCE)

# Both corners, macros included
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib) $(BLOCK_SLOW_VIEWS)
export FAST_LIB_FILES = $(CELL_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib) $(BLOCK_FAST_VIEWS)
export TYP_LIB_FILES = $(CELL_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib) $(BLOCK_TYP_VIEWS)
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/lef/$(m).lef) $(BLOCK_LEF_VIEWS)
export ADDITIONAL_GDS = $(foreach m,$(MACROS),$(SRAM_VIEWS)/gds/$(m).gds)

# Wire and via resistance of every stage, with the cut layers at the technology LEF's figure
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MACRO_PLACE_HALO = 10 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# Placement
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Clock tree, with timing repaired in the hook once the constraints are read again
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
export SRAM_HOLD_UNCERTAINTY = 0.12
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Global and detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export UPPER_LAYER_ADJUSTMENT = 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill without decap cells, which break Metal1 spacing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
