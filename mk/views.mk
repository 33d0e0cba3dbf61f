# Views of both levels for integration

VIEWS_BUILD ?= $(BUILD)/views
VIEWS_LANE := $(VIEWS_BUILD)/acq_lane
VIEWS_TOP := $(VIEWS_BUILD)/acq_top
VIEWS_WORK := $(VIEWS_BUILD)/work
VIEWS_PYTHON ?= $(PYTHON_EXE)

# Sources: the final databases and the sign-off runs' extraction
# VIEWS_FROM names another build folder to take them from, which is only read. Point it, not
# FLOW_LANE_BUILD or FLOW_TOP_BUILD, at a finished build that must not change: the flow's rules
# follow those, so make would rerun the layout there as soon as a script is newer than its database.
VIEWS_FROM ?=
VIEWS_LANE_SOURCE ?= $(if $(VIEWS_FROM),$(VIEWS_FROM)/acq_lane,$(FLOW_LANE_BUILD))
VIEWS_TOP_SOURCE ?= $(if $(VIEWS_FROM),$(VIEWS_FROM)/acq_top,$(FLOW_TOP_BUILD))
VIEWS_LANE_PARASITICS ?= $(if $(VIEWS_FROM),$(VIEWS_FROM)/signoff/acq_lane/parasitics,$(FLAT_LANE_PARASITICS))
VIEWS_TOP_PARASITICS ?= $(if $(VIEWS_FROM),$(VIEWS_FROM)/signoff/acq_top/parasitics,$(FLAT_TOP_PARASITICS))

VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift mbist
VIEW_CORNER_slow := slow_1p08V_125C
VIEW_CORNER_typ := typ_1p20V_25C
VIEW_CORNER_fast := fast_1p32V_m40C
VIEW_SRAM_CORNER_slow := slow_1p08V_125C
VIEW_SRAM_CORNER_typ := typ_1p20V_25C
VIEW_SRAM_CORNER_fast := fast_1p32V_m55C

# Libraries of one corner: corner, macros, block views
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(VIEW_CORNER_$(1)).lib \
  $(foreach m,$(2),$(SRAM_DIR)/lib/$(m)_$(VIEW_SRAM_CORNER_$(1)).lib) $(3)
VIEW_LANE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEW_TOP_MACROS := $(FLOW_TOP_MACROS)
VIEW_FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

VIEWS_LANE_FILES := $(VIEWS_LANE)/acq_lane.gds $(VIEWS_LANE)/acq_lane.lef $(VIEWS_LANE)/acq_lane.v \
  $(foreach c,$(VIEW_CORNERS),$(VIEWS_LANE)/acq_lane_$(c).lib $(VIEWS_LANE)/acq_lane_$(c).spef) \
  $(foreach m,$(VIEW_MODES),$(VIEWS_LANE)/acq_lane.$(m).sdc)
VIEWS_TOP_FILES := $(subst acq_lane,acq_top,$(VIEWS_LANE_FILES))

VIEW_TOLERANCE := 0.05

.PHONY: views views-files views-check views-readback views-compare views-faults

views: views-files views-check views-readback views-compare
views-files: $(VIEWS_LANE_FILES) $(VIEWS_TOP_FILES)

# Run one session of the router and time it: log, script, then the environment
define view-session
	@mkdir -p $(dir $(1)) $(VIEWS_WORK)
	@echo "views: $(notdir $(1))"
	@start=$$(date +%s); \
	env $(3) $(call run-layout-script,$(2)) > $(1) 2>&1 \
	  || { tail -n 20 $(1); echo "views: $(notdir $(1)) failed"; exit 1; }; \
	echo "$(notdir $(1)) $$(( $$(date +%s) - $$start )) s" | tee -a $(VIEWS_BUILD)/times.txt
endef

.SECONDEXPANSION:

# Stream and parasitics as the final run and the sign-off extraction left them
# The parasitics come from the sign-off runs, one extraction a corner, because the flow extracts
# once at nominal capacitance. The timing models are written on the same files.
$(VIEWS_LANE)/acq_lane.gds: $(VIEWS_LANE_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/acq_top.gds: $(VIEWS_TOP_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_LANE)/acq_lane_%.spef: $(VIEWS_LANE_PARASITICS)/$$(VIEW_CORNER_$$*).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/acq_top_%.spef: $(VIEWS_TOP_PARASITICS)/$$(VIEW_CORNER_$$*).spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode, resolved on the routed level at the slow corner
$(VIEWS_LANE)/acq_lane.%.sdc: $(VIEWS_LANE_SOURCE)/final.odb $(SDC_LANE) flow/write_view_sdc.tcl
	$(call view-session,$(VIEWS_WORK)/acq_lane.$*.sdc.log,flow/write_view_sdc.tcl,\
	  VIEW_LIBS="$(call view_libs,slow,$(VIEW_LANE_MACROS))" VIEW_ODB=$< \
	  VIEW_SPEF=$(VIEWS_LANE_PARASITICS)/$(VIEW_CORNER_slow).spef VIEW_CONSTRAINTS=$(abspath $(SDC_LANE)) \
	  SIGNOFF_MODE=$* VIEW_SDC=$(abspath $@))

$(VIEWS_TOP)/acq_top.%.sdc: $(VIEWS_TOP_SOURCE)/final.odb $(SDC_TOP) flow/write_view_sdc.tcl $(VIEWS_LANE)/acq_lane_slow.lib
	$(call view-session,$(VIEWS_WORK)/acq_top.$*.sdc.log,flow/write_view_sdc.tcl,\
	  VIEW_LIBS="$(call view_libs,slow,$(VIEW_TOP_MACROS),$(abspath $(VIEWS_LANE)/acq_lane_slow.lib))" VIEW_ODB=$< \
	  VIEW_SPEF=$(VIEWS_TOP_PARASITICS)/$(VIEW_CORNER_slow).spef VIEW_CONSTRAINTS=$(abspath $(SDC_TOP)) \
	  SIGNOFF_MODE=$* VIEW_SDC=$(abspath $@))

# Take the driving cell off the functional mode for the timing models
# write_timing_model adds the clock port's driving cell to every arc, and the cell is named
# from the slow library only.
$(VIEWS_WORK)/%.model.sdc: $$(VIEWS_BUILD)/$$*/$$*.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Timing models, one session a corner
# With several corners loaded, the fast model takes the slow clock-to-output and hides hold misses.
$(VIEWS_LANE)/acq_lane_%.lib: $(VIEWS_LANE_SOURCE)/final.odb $(VIEWS_WORK)/acq_lane.model.sdc flow/write_view.tcl
	$(call view-session,$(VIEWS_WORK)/acq_lane_$*.lib.log,flow/write_view.tcl,\
	  VIEW_LIBS="$(call view_libs,$*,$(VIEW_LANE_MACROS))" VIEW_ODB=$< \
	  VIEW_SPEF=$(VIEWS_LANE_PARASITICS)/$(VIEW_CORNER_$*).spef VIEW_SDC=$(abspath $(VIEWS_WORK)/acq_lane.model.sdc) \
	  VIEW_LIBRARY=acq_lane_$* VIEW_LIB=$(abspath $@))

$(VIEWS_TOP)/acq_top_%.lib: $(VIEWS_TOP_SOURCE)/final.odb $(VIEWS_WORK)/acq_top.model.sdc flow/write_view.tcl $(VIEWS_LANE)/acq_lane_%.lib
	$(call view-session,$(VIEWS_WORK)/acq_top_$*.lib.log,flow/write_view.tcl,\
	  VIEW_LIBS="$(call view_libs,$*,$(VIEW_TOP_MACROS),$(abspath $(VIEWS_LANE)/acq_lane_$*.lib))" VIEW_ODB=$< \
	  VIEW_SPEF=$(VIEWS_TOP_PARASITICS)/$(VIEW_CORNER_$*).spef VIEW_SDC=$(abspath $(VIEWS_WORK)/acq_top.model.sdc) \
	  VIEW_LIBRARY=acq_top_$* VIEW_LIB=$(abspath $@))

# Abstract and netlist from the final database
$(VIEWS_LANE)/acq_lane.lef $(VIEWS_LANE)/acq_lane.v &: $(VIEWS_LANE_SOURCE)/final.odb flow/write_view.tcl
	$(call view-session,$(VIEWS_WORK)/acq_lane.lef.log,flow/write_view.tcl,\
	  VIEW_LIBS="$(call view_libs,slow,$(VIEW_LANE_MACROS))" VIEW_ODB=$< \
	  VIEW_LEF=$(abspath $(VIEWS_LANE)/acq_lane.lef) VIEW_NETLIST=$(abspath $(VIEWS_LANE)/acq_lane.v) \
	  VIEW_FILL_CELLS="$(VIEW_FILL_CELLS)")

$(VIEWS_TOP)/acq_top.lef $(VIEWS_TOP)/acq_top.v &: $(VIEWS_TOP_SOURCE)/final.odb flow/write_view.tcl $(VIEWS_LANE)/acq_lane_slow.lib
	$(call view-session,$(VIEWS_WORK)/acq_top.lef.log,flow/write_view.tcl,\
	  VIEW_LIBS="$(call view_libs,slow,$(VIEW_TOP_MACROS),$(abspath $(VIEWS_LANE)/acq_lane_slow.lib))" VIEW_ODB=$< \
	  VIEW_LEF=$(abspath $(VIEWS_TOP)/acq_top.lef) VIEW_NETLIST=$(abspath $(VIEWS_TOP)/acq_top.v) \
	  VIEW_FILL_CELLS="$(VIEW_FILL_CELLS)")

# Read each level's views back as an integrator reads them
VIEWS_READBACK := $(VIEWS_BUILD)/readback
VIEWS_COMPARE := $(VIEWS_BUILD)/compare
VIEW_TEST_REGISTERS := smp_tvalid smp_tlast smp_tready test_select_wir:tck test_wso:tck
VIEW_CHECK_LANE := --level acq_lane --folder $(VIEWS_LANE) --modes $(VIEW_MODES) \
  $(foreach m,$(VIEW_LANE_MACROS),--child $(m) 1)
VIEW_CHECK_TOP := --level acq_top --folder $(VIEWS_TOP) --modes $(VIEW_MODES) --child acq_lane 4 \
  $(foreach m,$(VIEW_TOP_MACROS),--child $(m) 4) --supply-layer TopMetal2 --supply-taps 3

# Environment of the test top: abstract, corner, netlist, top module, instance
view_readback_env = VIEW_TECH_LEF=$(SYNTH_TECH_LEF) VIEW_CELL_LEF=$(SYNTH_CELL_LEF) VIEW_LEF=$(abspath $(1)) \
  VIEW_LIBS="$(call view_libs,$(2),,$(abspath $(VIEWS_TOP)/acq_top_$(2).lib))" VIEW_WRAPPER=$(abspath $(3)) \
  VIEW_WRAPPER_TOP=views_test_acq_top VIEW_DESIGN=acq_top VIEW_INSTANCE=u_top VIEW_MARGIN=200 VIEW_SITE=CoreSite \
  VIEW_TRACKS=$(PLATFORM_DIR)/make_tracks.tcl VIEW_RC=$(abspath flow/layer_rc.tcl) VIEW_PIN_HORIZONTAL=Metal3 \
  VIEW_PIN_VERTICAL=Metal2 VIEW_SDC=$(abspath $(SDC_TOP)) VIEW_SHARED_NETS="clk tck rst_n" SIGNOFF_MODE=func \
  VIEW_INSERTION=$(abspath $(VIEWS_READBACK)/acq_top_insertion_$(2).tsv)

views-check: views-files
	$(VIEWS_PYTHON) scripts/check_views.py $(VIEW_CHECK_LANE)
	$(VIEWS_PYTHON) scripts/check_views.py $(VIEW_CHECK_TOP)
	$(PYTHON) scripts/view_insertion.py --lib $(foreach c,$(VIEW_CORNERS),$(VIEWS_LANE)/acq_lane_$(c).lib $(VIEWS_TOP)/acq_top_$(c).lib)

# Place the top's abstract in a larger die with a few registers of its own, and time it
$(VIEWS_READBACK)/acq_top_placed.v: $(VIEWS_TOP)/acq_top.v scripts/view_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/view_wrapper.py --netlist $< --module acq_top --instance u_top \
	  --registered $(VIEW_TEST_REGISTERS) --output $@

# Insertion of each clock pin of the top's model, at which the test top clocks its registers
$(VIEWS_READBACK)/acq_top_insertion_%.tsv: $(VIEWS_TOP)/acq_top_%.lib scripts/view_insertion.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/view_insertion.py --lib $< --table $@

# Place and time the test top at one corner
define readback-session
	$(call view-session,$(VIEWS_READBACK)/acq_top_placed_$(1).log,flow/view_readback.tcl,\
	  $(call view_readback_env,$(VIEWS_TOP)/acq_top.lef,$(1),$(VIEWS_READBACK)/acq_top_placed.v) \
	  VIEW_REPORT=$(abspath $(VIEWS_READBACK)/acq_top_placed_$(1).rpt))
	@grep '^view readback' $(VIEWS_READBACK)/acq_top_placed_$(1).log
endef

views-readback: views-files $(VIEWS_READBACK)/acq_top_placed.v flow/view_readback.tcl \
  $(VIEWS_READBACK)/acq_top_insertion_slow.tsv $(VIEWS_READBACK)/acq_top_insertion_fast.tsv
	$(call readback-session,slow)
	$(call readback-session,fast)

# Port timing at each corner: flat, the top over the lane models, and the top's model alone
$(VIEWS_COMPARE)/flat_%.tsv: $(VIEWS_LANE_FILES) $(VIEWS_TOP_FILES) flow/view_ports.tcl
	$(call view-session,$(VIEWS_COMPARE)/flat_$*.log,flow/view_ports.tcl,\
	  VIEW_LIBS="$(call view_libs,$*,$(sort $(VIEW_LANE_MACROS) $(VIEW_TOP_MACROS)))" \
	  VIEW_NETLISTS="$(abspath $(VIEWS_LANE)/acq_lane.v $(VIEWS_TOP)/acq_top.v)" VIEW_DESIGN=acq_top \
	  VIEW_BLOCK=acq_lane VIEW_BLOCK_CLOCK=clk VIEW_SPEF=$(abspath $(VIEWS_TOP)/acq_top_$*.spef) \
	  VIEW_BLOCK_SPEF=$(abspath $(VIEWS_LANE)/acq_lane_$*.spef) VIEW_SDC=$(abspath $(VIEWS_TOP)/acq_top.func.sdc) \
	  VIEW_OUT=$(abspath $@))

$(VIEWS_COMPARE)/lane_%.tsv: $(VIEWS_LANE_FILES) $(VIEWS_TOP_FILES) flow/view_ports.tcl
	$(call view-session,$(VIEWS_COMPARE)/lane_$*.log,flow/view_ports.tcl,\
	  VIEW_LIBS="$(call view_libs,$*,$(VIEW_TOP_MACROS),$(abspath $(VIEWS_LANE)/acq_lane_$*.lib))" \
	  VIEW_NETLISTS=$(abspath $(VIEWS_TOP)/acq_top.v) VIEW_DESIGN=acq_top VIEW_BLOCK=acq_lane VIEW_BLOCK_CLOCK=clk \
	  VIEW_SPEF=$(abspath $(VIEWS_TOP)/acq_top_$*.spef) VIEW_SDC=$(abspath $(VIEWS_TOP)/acq_top.func.sdc) \
	  VIEW_OUT=$(abspath $@))

# The top's model sits in a test top that only passes its ports through, under the top's own
# constraints, since the resolved ones name registers inside it.
$(VIEWS_COMPARE)/acq_top_ports.v: $(VIEWS_TOP)/acq_top.v scripts/view_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/view_wrapper.py --netlist $< --module acq_top --instance u_top --output $@

$(VIEWS_COMPARE)/top_%.tsv: $(VIEWS_TOP_FILES) $(VIEWS_COMPARE)/acq_top_ports.v flow/view_ports.tcl
	$(call view-session,$(VIEWS_COMPARE)/top_$*.log,flow/view_ports.tcl,\
	  VIEW_LIBS="$(call view_libs,$*,,$(abspath $(VIEWS_TOP)/acq_top_$*.lib))" \
	  VIEW_NETLISTS=$(abspath $(VIEWS_COMPARE)/acq_top_ports.v) VIEW_DESIGN=views_test_acq_top VIEW_BLOCK=acq_top \
	  VIEW_BLOCK_CLOCK=clk VIEW_SDC=$(abspath $(SDC_TOP)) SIGNOFF_MODE=func VIEW_OUT=$(abspath $@))

VIEW_PORT_TABLES := $(foreach c,$(VIEW_CORNERS),$(VIEWS_COMPARE)/flat_$(c).tsv $(VIEWS_COMPARE)/lane_$(c).tsv \
  $(VIEWS_COMPARE)/top_$(c).tsv)

views-compare: $(VIEW_PORT_TABLES)
	$(PYTHON) scripts/compare_views.py --folder $(VIEWS_COMPARE) --tolerance $(VIEW_TOLERANCE) \
	  --rst $(VIEWS_BUILD)/integration_timing.rst --table $(VIEWS_COMPARE)/arcs.tsv

# Show that the read-back fails on bad views: an abstract without pins, a lane model whose
# clock-to-output arcs are late by VIEW_FAULT_SHIFT, a fast lane model whose hold arcs ask
# VIEW_FAULT_SHIFT less than the layout, a top model without its clock insertion, and a test top
# given the insertion of one clock pin alone
VIEWS_FAULTS := $(VIEWS_BUILD)/faults
VIEW_FAULT_SHIFT := 0.2

views-faults: views-files $(VIEWS_READBACK)/acq_top_placed.v $(VIEWS_READBACK)/acq_top_insertion_slow.tsv \
  $(VIEWS_COMPARE)/flat_slow.tsv $(VIEWS_COMPARE)/top_slow.tsv $(VIEWS_COMPARE)/flat_fast.tsv $(VIEWS_COMPARE)/top_fast.tsv
	@mkdir -p $(VIEWS_FAULTS)/hold
	$(PYTHON) scripts/view_faults.py --lef $(VIEWS_TOP)/acq_top.lef --lef-out $(VIEWS_FAULTS)/acq_top.lef \
	  --lib $(VIEWS_LANE)/acq_lane_slow.lib --lib-out $(VIEWS_FAULTS)/acq_lane_slow.lib --shift $(VIEW_FAULT_SHIFT) \
	  --hold-lib $(VIEWS_LANE)/acq_lane_fast.lib --hold-lib-out $(VIEWS_FAULTS)/acq_lane_fast.lib \
	  --hold-shift $(VIEW_FAULT_SHIFT) --tree-lib $(VIEWS_TOP)/acq_top_fast.lib --tree-lib-out $(VIEWS_FAULTS)/acq_top_fast.lib
	@if $(PYTHON) scripts/view_insertion.py --lib $(VIEWS_FAULTS)/acq_top_fast.lib > $(VIEWS_FAULTS)/insertion.log 2>&1; then \
	  echo "views faults: the insertion check passed a model without clock tree paths"; exit 1; fi
	@grep '^MISS' $(VIEWS_FAULTS)/insertion.log
	@echo "views faults: the insertion check failed on a model without clock tree paths, as it should"
	@if $(VIEWS_PYTHON) scripts/check_views.py $(VIEW_CHECK_TOP) --lef $(VIEWS_FAULTS)/acq_top.lef --skip-gds \
	  > $(VIEWS_FAULTS)/check.log 2>&1; then \
	  echo "views faults: the check passed an abstract without pins"; exit 1; fi
	@grep '^MISS' $(VIEWS_FAULTS)/check.log
	@echo "views faults: the check failed on an abstract without pins, as it should"
	@if env $(call view_readback_env,$(VIEWS_FAULTS)/acq_top.lef,slow,$(VIEWS_READBACK)/acq_top_placed.v) \
	  VIEW_REPORT=$(abspath $(VIEWS_FAULTS)/readback.rpt) $(call run-layout-script,flow/view_readback.tcl) \
	  > $(VIEWS_FAULTS)/readback.log 2>&1; then \
	  echo "views faults: the test top read an abstract without pins"; exit 1; fi
	@grep 'view readback: FAIL\|ERROR' $(VIEWS_FAULTS)/readback.log | head -n 5
	@echo "views faults: the test top failed on an abstract without pins, as it should"
	head -n 2 $(VIEWS_READBACK)/acq_top_insertion_slow.tsv > $(VIEWS_FAULTS)/acq_top_insertion_slow.tsv
	@if env $(call view_readback_env,$(VIEWS_TOP)/acq_top.lef,slow,$(VIEWS_READBACK)/acq_top_placed.v) \
	  VIEW_INSERTION=$(abspath $(VIEWS_FAULTS)/acq_top_insertion_slow.tsv) VIEW_REPORT=$(abspath $(VIEWS_FAULTS)/insertion.rpt) \
	  $(call run-layout-script,flow/view_readback.tcl) > $(VIEWS_FAULTS)/readback_insertion.log 2>&1; then \
	  echo "views faults: the test top ran with a clock pin left out of its insertion"; exit 1; fi
	@grep 'view readback: FAIL' $(VIEWS_FAULTS)/readback_insertion.log
	@echo "views faults: the test top failed on a clock pin without insertion, as it should"
	$(call view-session,$(VIEWS_FAULTS)/lane_slow.log,flow/view_ports.tcl,\
	  VIEW_LIBS="$(call view_libs,slow,$(VIEW_TOP_MACROS),$(abspath $(VIEWS_FAULTS)/acq_lane_slow.lib))" \
	  VIEW_NETLISTS=$(abspath $(VIEWS_TOP)/acq_top.v) VIEW_DESIGN=acq_top VIEW_BLOCK=acq_lane VIEW_BLOCK_CLOCK=clk \
	  VIEW_SPEF=$(abspath $(VIEWS_TOP)/acq_top_slow.spef) VIEW_SDC=$(abspath $(VIEWS_TOP)/acq_top.func.sdc) \
	  VIEW_OUT=$(abspath $(VIEWS_FAULTS)/lane_slow.tsv))
	cp $(VIEWS_COMPARE)/flat_slow.tsv $(VIEWS_COMPARE)/top_slow.tsv $(VIEWS_FAULTS)/
	@if $(PYTHON) scripts/compare_views.py --folder $(VIEWS_FAULTS) --corners slow --tolerance $(VIEW_TOLERANCE) \
	  --rst $(VIEWS_FAULTS)/compare.rst --table $(VIEWS_FAULTS)/arcs.tsv > $(VIEWS_FAULTS)/compare.log 2>&1; then \
	  echo "views faults: the comparison passed a late lane model"; exit 1; fi
	@grep '^MISS\|^pass' $(VIEWS_FAULTS)/compare.log
	@grep -q '^MISS  slow acq_lane clock-to-output' $(VIEWS_FAULTS)/compare.log \
	  || { echo "views faults: the late lane model went unseen"; exit 1; }
	@echo "views faults: the comparison failed on the late lane model, as it should"
	$(call view-session,$(VIEWS_FAULTS)/hold/lane_fast.log,flow/view_ports.tcl,\
	  VIEW_LIBS="$(call view_libs,fast,$(VIEW_TOP_MACROS),$(abspath $(VIEWS_FAULTS)/acq_lane_fast.lib))" \
	  VIEW_NETLISTS=$(abspath $(VIEWS_TOP)/acq_top.v) VIEW_DESIGN=acq_top VIEW_BLOCK=acq_lane VIEW_BLOCK_CLOCK=clk \
	  VIEW_SPEF=$(abspath $(VIEWS_TOP)/acq_top_fast.spef) VIEW_SDC=$(abspath $(VIEWS_TOP)/acq_top.func.sdc) \
	  VIEW_OUT=$(abspath $(VIEWS_FAULTS)/hold/lane_fast.tsv))
	cp $(VIEWS_COMPARE)/flat_fast.tsv $(VIEWS_COMPARE)/top_fast.tsv $(VIEWS_FAULTS)/hold/
	@if $(PYTHON) scripts/compare_views.py --folder $(VIEWS_FAULTS)/hold --corners fast --tolerance $(VIEW_TOLERANCE) \
	  --rst $(VIEWS_FAULTS)/hold/compare.rst --table $(VIEWS_FAULTS)/hold/arcs.tsv > $(VIEWS_FAULTS)/hold/compare.log 2>&1; then \
	  echo "views faults: the comparison passed a lane model with small hold arcs"; exit 1; fi
	@grep '^MISS\|^pass' $(VIEWS_FAULTS)/hold/compare.log
	@grep -q '^MISS  fast acq_lane hold' $(VIEWS_FAULTS)/hold/compare.log \
	  || { echo "views faults: the small hold arcs went unseen"; exit 1; }
	@echo "views faults: the comparison failed on the lane model with small hold arcs, as it should"
