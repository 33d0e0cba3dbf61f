# Register cones left to random runs by the RTL comparison

CONES_BUILD := $(BUILD)/cones
CONES_LANE_NETLIST ?= $(BUILD)/acq_lane/final.v
CONES_TOP_NETLIST ?= $(BUILD)/acq_top/final.v
CONES_LANE_BOXES = $(foreach m,$(FLOW_LANE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
CONES_TOP_BOXES = $(foreach m,$(FLOW_TOP_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(FLOW_LANE_ABSTRACT)/acq_lane_slow.lib

# The RTL instantiates clock gate cells and the macros of both levels
CONES_LANE_RTL_LIBS = $(SYNTH_CELL_LIB) $(CONES_LANE_BOXES)
CONES_TOP_RTL_LIBS = $(SYNTH_CELL_LIB) $(CONES_LANE_BOXES) \
  $(foreach m,$(FLOW_TOP_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# One NAND gate of a product cone at each level becomes a NOR
CONES_FAULT := sg13g2_nand2_1=sg13g2_nor2_1
CONES_LANE_FAULT_GROUP := ifft_twiddle1
CONES_TOP_FAULT_GROUP := accumulate

CONES_LANE_ARGS = --design designs/acq_lane.json --groups tests/formal/cones_acq_lane.txt \
  --liberty $(SYNTH_CELL_LIB) $(addprefix --box ,$(CONES_LANE_BOXES)) \
  $(addprefix --rtl-lib ,$(CONES_LANE_RTL_LIBS)) --check "$(EQCHECK_CONES)"
CONES_TOP_ARGS = --design designs/acq_top.json --box-design designs/acq_lane.json \
  --groups tests/formal/cones_acq_top.txt --liberty $(SYNTH_CELL_LIB) $(addprefix --box ,$(CONES_TOP_BOXES)) \
  $(addprefix --rtl-lib ,$(CONES_TOP_RTL_LIBS)) --check "$(EQCHECK_CONES)"

.PHONY: equivalence-cones equivalence-cones-lane equivalence-cones-top equivalence-cones-faults

equivalence-cones: equivalence-cones-lane equivalence-cones-top

equivalence-cones-lane: $(CONES_LANE_NETLIST)
	python3 scripts/equivalence_cones.py $(CONES_LANE_ARGS) --netlist $(CONES_LANE_NETLIST) \
	  --work $(CONES_BUILD)/acq_lane

equivalence-cones-top: $(CONES_TOP_NETLIST) $(FLOW_LANE_ABSTRACT)/acq_lane_slow.lib
	python3 scripts/equivalence_cones.py $(CONES_TOP_ARGS) --netlist $(CONES_TOP_NETLIST) \
	  --work $(CONES_BUILD)/acq_top

# Change one gate in a copy of each netlist and expect its group to fail
equivalence-cones-faults: $(CONES_LANE_NETLIST) $(CONES_TOP_NETLIST) $(FLOW_LANE_ABSTRACT)/acq_lane_slow.lib
	python3 scripts/equivalence_cones.py $(CONES_LANE_ARGS) --netlist $(CONES_LANE_NETLIST) \
	  --work $(CONES_BUILD)/acq_lane_fault --only $(CONES_LANE_FAULT_GROUP) --fault $(CONES_FAULT)
	python3 scripts/equivalence_cones.py $(CONES_TOP_ARGS) --netlist $(CONES_TOP_NETLIST) \
	  --work $(CONES_BUILD)/acq_top_fault --only $(CONES_TOP_FAULT_GROUP) --fault $(CONES_FAULT)
