# Synthesis, floorplan and placement of both levels

FLOW_LANE_BUILD := $(BUILD)/acq_lane
FLOW_TOP_BUILD := $(BUILD)/acq_top
FLOW_LANE_RESULTS := $(FLOW_LANE_BUILD)/flow/results/ihp-sg13g2/acq_lane/base
FLOW_TOP_RESULTS := $(FLOW_TOP_BUILD)/flow/results/ihp-sg13g2/acq_top/base

# Constraints of the functional mode, one file a level
SDC_LANE ?= $(firstword $(wildcard constraints/acq_lane*func*.sdc) constraints/acq_lane.sdc)
SDC_TOP ?= $(firstword $(wildcard constraints/acq_top*func*.sdc) constraints/acq_top.sdc)

# RTL of each level, packages first
FLOW_RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
FLOW_RTL_UNITS := $(filter-out $(FLOW_RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
FLOW_LANE_RTL ?= $(FLOW_RTL_PACKAGES) $(filter-out rtl/acq_top.sv,$(FLOW_RTL_UNITS))
FLOW_TOP_RTL ?= $(FLOW_RTL_PACKAGES) $(FLOW_RTL_UNITS)

FLOW_LANE_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_TOP_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

FLOW_LANE_ABSTRACT := $(FLOW_LANE_BUILD)/abstract
FLOW_LANE_VIEWS := $(FLOW_LANE_ABSTRACT)/acq_lane.lef $(FLOW_LANE_ABSTRACT)/acq_lane_slow.lib \
  $(FLOW_LANE_ABSTRACT)/acq_lane_typ.lib $(FLOW_LANE_ABSTRACT)/acq_lane_fast.lib

FLOW_LANE_SCRIPTS := flow/acq_lane/config.mk flow/common.mk flow/floorplan_lane.tcl flow/pins_lane.tcl \
  flow/macros_lane.tcl flow/pdn_lane.tcl flow/scan_swap.tcl flow/scan_common.tcl flow/tracks.tcl flow/fastroute.tcl
FLOW_TOP_SCRIPTS := flow/acq_top/config.mk flow/common.mk flow/floorplan_top.tcl flow/pins_top.tcl \
  flow/macros_top.tcl flow/pdn_top.tcl flow/pdn_top_finish.tcl flow/scan_swap.tcl flow/scan_common.tcl flow/tracks.tcl flow/fastroute.tcl
FLOW_PLACE_SCRIPTS := flow/common.mk flow/post_global_place.tcl flow/read_registers.tcl flow/scan_stitch.tcl \
  flow/scan_common.tcl flow/place_repair.tcl flow/report_place.tcl flow/export_def.tcl flow/layout_image.tcl

.PHONY: synth-lane synth-top floorplan-lane place-lane abstract-lane floorplan-top place-top place

synth-lane: $(FLOW_LANE_BUILD)/synth/acq_lane.v
synth-top: $(FLOW_TOP_BUILD)/synth/acq_top.v
floorplan-lane: $(FLOW_LANE_BUILD)/floorplan.odb
place-lane: $(FLOW_LANE_BUILD)/place.odb
abstract-lane: $(FLOW_LANE_VIEWS)
floorplan-top: $(FLOW_TOP_BUILD)/floorplan.odb
place-top: $(FLOW_TOP_BUILD)/place.odb
place: place-lane place-top

# Synthesis
$(FLOW_LANE_BUILD)/synth/acq_lane.v: $(FLOW_LANE_RTL) $(SDC_LANE) tools/synth.tcl
	$(call run-synthesis,acq_lane,$(FLOW_LANE_BUILD)/synth,$(FLOW_LANE_RTL),$(SDC_LANE),$(FLOW_LANE_MACROS),,)

$(FLOW_TOP_BUILD)/synth/acq_top.v: $(FLOW_TOP_RTL) $(SDC_TOP) tools/synth.tcl $(FLOW_LANE_VIEWS)
	$(call run-synthesis,acq_top,$(FLOW_TOP_BUILD)/synth,$(FLOW_TOP_RTL),$(SDC_TOP),$(FLOW_TOP_MACROS),$(FLOW_LANE_ABSTRACT)/acq_lane_slow.lib,$(FLOW_LANE_ABSTRACT)/acq_lane.lef)

# Floorplan, with scan flops swapped in before the grid is built
define floorplan-stage
	@echo "floorplan: $(1)"
	@date +%s > $(2)/floorplan.start
	mkdir -p $(2)/flow/results/ihp-sg13g2/$(1)/base
	cp $(2)/synth/$(1).v $(2)/flow/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	cp $(3) $(2)/flow/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc
	$(call run-layout,flow/$(1)/config.mk,$(2)/flow,SDC_SOURCE=$(abspath $(3)) do-1_synth do-floorplan)
	cp $(2)/flow/results/ihp-sg13g2/$(1)/base/2_floorplan.odb $(2)/floorplan.odb
	DESIGN_ODB=$(abspath $(2))/floorplan.odb DESIGN_DEF=$(abspath $(2))/floorplan.def \
	  $(call run-layout-script,flow/export_def.tcl)
	@echo "floorplan $$(( $$(date +%s) - $$(cat $(2)/floorplan.start) )) s" | tee -a $(2)/stage_times.txt
endef

# Placement, with chains stitched after global placement
define place-stage
	@echo "placement: $(1)"
	@date +%s > $(2)/place.start
	$(call run-layout,flow/$(1)/config.mk,$(2)/flow,SDC_SOURCE=$(abspath $(3)) do-place)
	cp $(2)/flow/results/ihp-sg13g2/$(1)/base/3_place.odb $(2)/place.odb
	DESIGN_ODB=$(abspath $(2))/place.odb DESIGN_DEF=$(abspath $(2))/place.def DESIGN_NETLIST=$(abspath $(2))/place.v \
	  $(call run-layout-script,flow/export_def.tcl)
	DESIGN=$(1) DESIGN_ODB=$(abspath $(2))/place.odb REPORT=$(abspath $(2))/place.timing.rpt \
	  SDC_SOURCE=$(abspath $(3)) LIBS="$(4)" SCAN_PORTS="$(6)" \
	  $(call run-layout-script,flow/report_place.tcl)
	DESIGN_DEF=$(abspath $(2))/place.def IMAGE=$(abspath $(2))/layout.png LEFS="$(5)" \
	  $(call run-viewer-script,flow/layout_image.tcl)
	@echo "place $$(( $$(date +%s) - $$(cat $(2)/place.start) )) s" | tee -a $(2)/stage_times.txt
endef

FLOW_LANE_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(FLOW_LANE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
FLOW_TOP_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(FLOW_TOP_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(abspath $(FLOW_LANE_ABSTRACT)/acq_lane_slow.lib)
FLOW_LANE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(FLOW_LANE_MACROS),$(SRAM_DIR)/lef/$(m).lef)
FLOW_TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach m,$(FLOW_TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef) $(abspath $(FLOW_LANE_ABSTRACT)/acq_lane.lef)

$(FLOW_LANE_BUILD)/floorplan.odb: $(FLOW_LANE_BUILD)/synth/acq_lane.v $(FLOW_LANE_SCRIPTS) $(SDC_LANE)
	$(call floorplan-stage,acq_lane,$(FLOW_LANE_BUILD),$(SDC_LANE))

$(FLOW_LANE_BUILD)/place.odb: $(FLOW_LANE_BUILD)/floorplan.odb $(FLOW_PLACE_SCRIPTS)
	$(call place-stage,acq_lane,$(FLOW_LANE_BUILD),$(SDC_LANE),$(FLOW_LANE_SLOW_LIBS),$(FLOW_LANE_LEFS),scan_in scan_out scan_en)

$(FLOW_TOP_BUILD)/floorplan.odb: $(FLOW_TOP_BUILD)/synth/acq_top.v $(FLOW_TOP_SCRIPTS) $(SDC_TOP) $(FLOW_LANE_VIEWS)
	$(call floorplan-stage,acq_top,$(FLOW_TOP_BUILD),$(SDC_TOP))

$(FLOW_TOP_BUILD)/place.odb: $(FLOW_TOP_BUILD)/floorplan.odb $(FLOW_PLACE_SCRIPTS)
	$(call place-stage,acq_top,$(FLOW_TOP_BUILD),$(SDC_TOP),$(FLOW_TOP_SLOW_LIBS),$(FLOW_TOP_LEFS),test_scan_in test_scan_out test_scan_en)

# Lane views for the top, one session a corner
# The views are written from an SDC without set_driving_cell, which names the slow library only,
# and each corner's library gets a name of its own, so that the top reads both.
$(FLOW_LANE_VIEWS) &: $(FLOW_LANE_BUILD)/place.odb
	@echo "abstract: acq_lane"
	cp $(FLOW_LANE_RESULTS)/3_place.odb $(FLOW_LANE_RESULTS)/3_view.odb
	grep -v '^set_driving_cell' $(FLOW_LANE_RESULTS)/3_place.sdc > $(FLOW_LANE_RESULTS)/3_view.sdc
	$(call run-layout,flow/acq_lane/config.mk,$(FLOW_LANE_BUILD)/flow,SDC_SOURCE=$(abspath $(SDC_LANE)) \
	  ABSTRACT_SOURCE=3_view CORNERS=slow do-generate_abstract)
	$(call run-layout,flow/acq_lane/config.mk,$(FLOW_LANE_BUILD)/flow,SDC_SOURCE=$(abspath $(SDC_LANE)) \
	  ABSTRACT_SOURCE=3_view CORNERS=typ do-generate_abstract)
	$(call run-layout,flow/acq_lane/config.mk,$(FLOW_LANE_BUILD)/flow,SDC_SOURCE=$(abspath $(SDC_LANE)) \
	  ABSTRACT_SOURCE=3_view CORNERS=fast do-generate_abstract)
	mkdir -p $(FLOW_LANE_ABSTRACT)
	cp $(FLOW_LANE_RESULTS)/acq_lane.lef $(FLOW_LANE_ABSTRACT)/
	for corner in slow typ fast; do \
	  sed 's/^library (acq_lane)/library (acq_lane_'$$corner')/' $(FLOW_LANE_RESULTS)/acq_lane_$$corner.lib \
	    > $(FLOW_LANE_ABSTRACT)/acq_lane_$$corner.lib; \
	done

# Floorplan and scan targets of the placed levels
.PHONY: check-floorplan
check-floorplan: $(FLOW_LANE_BUILD)/place.odb $(FLOW_TOP_BUILD)/place.odb
	python3 scripts/check_floorplan.py --lane $(FLOW_LANE_BUILD)/place.def --top $(FLOW_TOP_BUILD)/place.def \
	  --lane-config flow/common.mk flow/acq_lane/config.mk --top-config flow/common.mk flow/acq_top/config.mk \
	  --lef $(sort $(FLOW_LANE_LEFS) $(FLOW_TOP_LEFS))
