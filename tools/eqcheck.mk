# Equivalence of each level's routed netlist with the RTL

EQCHECK_BUILD := $(BUILD)/eqcheck
EQCHECK_THREADS := 4
EQCHECK_WALL := 600
EQCHECK_LANE_NETLIST ?= $(BUILD)/acq_lane/final.v
EQCHECK_TOP_NETLIST ?= $(BUILD)/acq_top/final.v

EQCHECK_LANE_LIBS = $(SYNTH_CELL_LIB) $(foreach m,$(FLOW_LANE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
EQCHECK_TOP_LIBS = $(SYNTH_CELL_LIB) $(foreach m,$(FLOW_TOP_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# Scan is held off and the stitched scan outputs are left out, because the RTL ties them low
EQCHECK_LANE_ARGS = --design designs/acq_lane.json $(addprefix --lib ,$(EQCHECK_LANE_LIBS)) \
  --constant scan_en=0 --remove-port scan_out \
  --synthesis $(SYNTH) --checker $(EQCHECK) --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL)
EQCHECK_TOP_ARGS = --design designs/acq_top.json --box designs/acq_lane.json $(addprefix --lib ,$(EQCHECK_TOP_LIBS)) \
  --constant test_scan_en=0 --remove-port test_scan_out \
  --synthesis $(SYNTH) --checker $(EQCHECK) --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL)

# Take each level's netlist from its placement or final stage
$(BUILD)/acq_lane/place.v: $(BUILD)/acq_lane/place.odb ;
$(BUILD)/acq_top/place.v: $(BUILD)/acq_top/place.odb ;
$(BUILD)/acq_lane/final.v: $(BUILD)/acq_lane/final.odb ;
$(BUILD)/acq_top/final.v: $(BUILD)/acq_top/final.odb ;

.PHONY: equivalence equivalence-lane equivalence-top equivalence-faults

equivalence: equivalence-lane equivalence-top

equivalence-lane: $(EQCHECK_LANE_NETLIST)
	python3 tools/eqcheck_run.py $(EQCHECK_LANE_ARGS) --netlist $< --work $(EQCHECK_BUILD)/acq_lane/check

equivalence-top: $(EQCHECK_TOP_NETLIST)
	python3 tools/eqcheck_run.py $(EQCHECK_TOP_ARGS) --netlist $< --work $(EQCHECK_BUILD)/acq_top/check

# Plant a fault in a copy of each netlist and expect the check to find it
equivalence-faults: $(EQCHECK_LANE_NETLIST) $(EQCHECK_TOP_NETLIST)
	python3 tools/eqcheck_run.py $(EQCHECK_LANE_ARGS) --netlist $(EQCHECK_LANE_NETLIST) \
	  --work $(EQCHECK_BUILD)/acq_lane/fault_swap --fault 'swap:in_re[0],in_re[1]'
	python3 tools/eqcheck_run.py $(EQCHECK_TOP_ARGS) --netlist $(EQCHECK_TOP_NETLIST) \
	  --work $(EQCHECK_BUILD)/acq_top/fault_invert --fault invert:cmd_tready

# Prove one prepared group of register cones, with no clock and the registers paired
EQCHECK_CONES_THREADS := 3
EQCHECK_CONES_WALL := 300
EQCHECK_CONES = python3 tools/eqcheck_cones.py --checker $(EQCHECK) --lib $(SYNTH_CELL_LIB) \
  --threads $(EQCHECK_CONES_THREADS) --wall $(EQCHECK_CONES_WALL)
