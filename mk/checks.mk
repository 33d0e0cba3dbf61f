# Project checks of the layout that the sign-off command does not make

LAYOUT_PYTHON ?= $(PYTHON_EXE)
TM2_DEF ?= $(BUILD)/acq_top/final.def
TRUNK_DEF ?= $(BUILD)/acq_top/final.def
TM2_LEFS = $(SYNTH_TECH_LEF) $(SYNTH_CELL_LEF) $(foreach m,$(FLOW_TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
  $(BUILD)/acq_lane/abstract/acq_lane.lef

.PHONY: check-tm2 check-tm2-self-test check-trunk

# Hold wide TopMetal2 lines 5 um apart where they run side by side
check-tm2: check-tm2-self-test
	$(LAYOUT_PYTHON) scripts/check_tm2_spacing.py --def $(TM2_DEF) --lef $(TM2_LEFS)

check-tm2-self-test:
	$(LAYOUT_PYTHON) scripts/check_tm2_spacing.py --self-test

# Follow the clock from its port to each lane at twice the minimum width
check-trunk:
	$(LAYOUT_PYTHON) scripts/check_clock_trunk.py --def $(TRUNK_DEF) --tech-lef $(SYNTH_TECH_LEF)
