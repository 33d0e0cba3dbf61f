# Synthesis, floorplan and placement of both levels

FLOW_LANE_BUILD := $(BUILD)/acq_lane
FLOW_TOP_BUILD := $(BUILD)/acq_top
FLOW_LANE_RESULTS := $(FLOW_LANE_BUILD)/flow/results/ihp-sg13g2/acq_lane/base
FLOW_TOP_RESULTS := $(FLOW_TOP_BUILD)/flow/results/ihp-sg13g2/acq_top/base

# Constraints of the functional mode, one file a level
SDC_LANE ?= $(firstword $(wildcard constraints/acq_lane*func*.sdc) constraints/acq_lane.sdc)
SDC_TOP ?= $(firstword $(wildcard constraints/acq_top*func*.sdc) constraints/acq_top.sdc)

# Synthesis budgets of the top, read after its constraints
SYNTH_SDC_TOP := constraints/acq_top_synth.sdc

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

FLOW_LANE_SCRIPTS := flow/acq_lane/config.mk flow/common.mk flow/layer_rc.tcl flow/via_resistance.tcl flow/floorplan_lane.tcl flow/pins_lane.tcl \
  flow/macros_lane.tcl flow/pdn_lane.tcl flow/scan_swap.tcl flow/scan_common.tcl flow/tracks.tcl flow/fastroute.tcl
FLOW_TOP_SCRIPTS := flow/acq_top/config.mk flow/common.mk flow/mode_limits.tcl flow/test_modes.tcl flow/layer_rc.tcl flow/via_resistance.tcl flow/floorplan_top.tcl flow/pins_top.tcl \
  flow/macros_top.tcl flow/pdn_top.tcl flow/pdn_top_finish.tcl flow/place_repair_top.tcl flow/test_clock_place.tcl flow/pre_global_route_top.tcl \
  flow/post_global_route_top.tcl flow/route_eco.tcl flow/sram_clock_eco.tcl flow/scan_swap.tcl flow/scan_common.tcl flow/tracks.tcl flow/fastroute.tcl
FLOW_PLACE_SCRIPTS := flow/common.mk flow/post_global_place.tcl flow/read_registers.tcl flow/scan_stitch.tcl \
  flow/scan_common.tcl flow/write_paths.tcl flow/channel_keep_out.tcl flow/place_repair.tcl flow/report_place.tcl flow/export_def.tcl flow/layout_image.tcl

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

$(FLOW_TOP_BUILD)/synth/acq_top.v: $(FLOW_TOP_RTL) $(SDC_TOP) $(SYNTH_SDC_TOP) tools/synth.tcl $(FLOW_LANE_VIEWS)
	$(call run-synthesis,acq_top,$(FLOW_TOP_BUILD)/synth,$(FLOW_TOP_RTL),$(SDC_TOP),$(FLOW_TOP_MACROS),$(FLOW_LANE_ABSTRACT)/acq_lane_slow.lib,$(FLOW_LANE_ABSTRACT)/acq_lane.lef,$(SYNTH_SDC_TOP))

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

# Clock tree, routing and fill, one saved stage each, and the stream
# Each stage restarts from the database that the one before it left in the results folder.
# $(1) level, $(2) build folder, $(3) SDC, $(4) steps, $(5) result, $(6) stage, and for a timing report
# $(7) the wires, $(8) slow libraries, $(9) fast libraries; $(10) the SDC's stage where it differs
define layout-stage
	@echo "$(6): $(1)"
	@date +%s > $(2)/$(6).start
	$(call run-layout,flow/$(1)/config.mk,$(2)/flow,SDC_SOURCE=$(abspath $(3)) $(4))
	cp $(2)/flow/results/ihp-sg13g2/$(1)/base/$(5).odb $(2)/$(6).odb
	cp $(2)/flow/results/ihp-sg13g2/$(1)/base/$(or $(10),$(5)).sdc $(2)/$(6).sdc
	DESIGN_ODB=$(abspath $(2))/$(6).odb DESIGN_DEF=$(abspath $(2))/$(6).def \
	  $(call run-layout-script,flow/export_def.tcl)
	$(if $(7),$(call stage-report,$(1),$(2),$(6),$(7),slow,$(8),$(3)))
	$(if $(7),$(call stage-report,$(1),$(2),$(6),$(7),fast,$(9),$(3)))
	@echo "$(6) $$(( $$(date +%s) - $$(cat $(2)/$(6).start) )) s" | tee -a $(2)/stage_times.txt
endef

# Wire capacitance scales of a level's corners, as its settings give them
level-cap-scales = $(shell sed -n 's/^export CORNER_CAP_SCALES *= *//p' flow/$(1)/config.mk)

# Report one stage at one corner against the constraints as committed:
# level, build folder, stage, wires, corner, libraries, SDC
define stage-report
	DESIGN=$(1) STAGE=$(3) CORNER=$(5) CORNER_CAP_SCALES="$(call level-cap-scales,$(1))" DESIGN_ODB=$(abspath $(2))/$(3).odb SDC_SOURCE=$(abspath $(7)) \
	  PARASITICS=$(4) REPORT=$(abspath $(2))/$(3).$(5).rpt LIBS="$(6)" \
	  $(call run-layout-script,flow/report_stage.tcl) > $(2)/$(3).$(5).log
endef

FLOW_LANE_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(FLOW_LANE_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
FLOW_TOP_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(FLOW_TOP_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(abspath $(FLOW_LANE_ABSTRACT)/acq_lane_fast.lib)

FLOW_ROUTE_SCRIPTS := flow/common.mk flow/mode_limits.tcl flow/side_inputs.tcl flow/post_cts.tcl flow/sram_clock_early.tcl flow/clock_trunk.tcl flow/test_clock_tree.tcl flow/pre_global_route.tcl \
  flow/lane_antennas.tcl flow/report_stage.tcl flow/export_def.tcl

.PHONY: cts-lane grt-lane route-lane final-lane gds-lane cts-top grt-top route-top final-top gds-top route gds

cts-lane: $(FLOW_LANE_BUILD)/cts.odb
grt-lane: $(FLOW_LANE_BUILD)/grt.odb
route-lane: $(FLOW_LANE_BUILD)/final.odb
gds-lane: $(FLOW_LANE_BUILD)/final.gds
cts-top: $(FLOW_TOP_BUILD)/cts.odb
grt-top: $(FLOW_TOP_BUILD)/grt.odb
route-top: $(FLOW_TOP_BUILD)/final.odb
gds-top: $(FLOW_TOP_BUILD)/final.gds
route: route-lane route-top
gds: gds-lane gds-top

$(FLOW_LANE_BUILD)/cts.odb: $(FLOW_LANE_BUILD)/place.odb $(FLOW_ROUTE_SCRIPTS) $(LAYOUT_TOOL_HOOKS)
	$(call layout-stage,acq_lane,$(FLOW_LANE_BUILD),$(SDC_LANE),do-4_1_cts do-4_cts,4_cts,cts,placement,$(FLOW_LANE_SLOW_LIBS),$(FLOW_LANE_FAST_LIBS))

$(FLOW_LANE_BUILD)/grt.odb: $(FLOW_LANE_BUILD)/cts.odb
	$(call layout-stage,acq_lane,$(FLOW_LANE_BUILD),$(SDC_LANE),do-5_1_grt,5_1_grt,grt,global_routing,$(FLOW_LANE_SLOW_LIBS),$(FLOW_LANE_FAST_LIBS))

$(FLOW_LANE_BUILD)/route.odb: $(FLOW_LANE_BUILD)/grt.odb
	$(call layout-stage,acq_lane,$(FLOW_LANE_BUILD),$(SDC_LANE),do-5_2_route,5_2_route,route,,,,5_1_grt)

$(FLOW_LANE_BUILD)/final.odb: $(FLOW_LANE_BUILD)/route.odb
	$(call final-stage,acq_lane,$(FLOW_LANE_BUILD),$(SDC_LANE),$(FLOW_LANE_SLOW_LIBS),$(FLOW_LANE_FAST_LIBS),$(FLOW_LANE_LEFS))

$(FLOW_LANE_BUILD)/final.gds: $(FLOW_LANE_BUILD)/final.odb flow/gds_pins.py
	$(call gds-stage,acq_lane,$(FLOW_LANE_BUILD),$(SDC_LANE))

$(FLOW_TOP_BUILD)/cts.odb: $(FLOW_TOP_BUILD)/place.odb $(FLOW_ROUTE_SCRIPTS) $(LAYOUT_TOOL_HOOKS)
	$(call layout-stage,acq_top,$(FLOW_TOP_BUILD),$(SDC_TOP),do-4_1_cts do-4_cts,4_cts,cts,placement,$(FLOW_TOP_SLOW_LIBS),$(FLOW_TOP_FAST_LIBS))

$(FLOW_TOP_BUILD)/grt.odb: $(FLOW_TOP_BUILD)/cts.odb
	$(call layout-stage,acq_top,$(FLOW_TOP_BUILD),$(SDC_TOP),do-5_1_grt,5_1_grt,grt,global_routing,$(FLOW_TOP_SLOW_LIBS),$(FLOW_TOP_FAST_LIBS))

$(FLOW_TOP_BUILD)/route.odb: $(FLOW_TOP_BUILD)/grt.odb
	$(call layout-stage,acq_top,$(FLOW_TOP_BUILD),$(SDC_TOP),do-5_2_route,5_2_route,route,,,,5_1_grt)

$(FLOW_TOP_BUILD)/final.odb: $(FLOW_TOP_BUILD)/route.odb flow/pdn_top_pairs.tcl
	$(call final-stage,acq_top,$(FLOW_TOP_BUILD),$(SDC_TOP),$(FLOW_TOP_SLOW_LIBS),$(FLOW_TOP_FAST_LIBS),$(FLOW_TOP_LEFS))

$(FLOW_TOP_BUILD)/final.gds: $(FLOW_TOP_BUILD)/final.odb $(FLOW_LANE_BUILD)/final.gds flow/gds_pins.py
	$(call gds-stage,acq_top,$(FLOW_TOP_BUILD),$(SDC_TOP))

# Fill, extraction and the final report: level, build folder, SDC, slow and fast libraries, LEFs
define final-stage
	@echo "final: $(1)"
	@date +%s > $(2)/final.start
	$(call run-layout,flow/$(1)/config.mk,$(2)/flow,SDC_SOURCE=$(abspath $(3)) \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	for kind in odb def v sdc spef; do \
	  cp $(2)/flow/results/ihp-sg13g2/$(1)/base/6_final.$$kind $(2)/final.$$kind; \
	done
	$(call stage-report,$(1),$(2),final,$(abspath $(2))/final.spef,slow,$(4),$(3))
	$(call stage-report,$(1),$(2),final,$(abspath $(2))/final.spef,fast,$(5),$(3))
	DESIGN_DEF=$(abspath $(2))/final.def IMAGE=$(abspath $(2))/final.png LEFS="$(6)" \
	  $(call run-viewer-script,flow/layout_image.tcl)
	@echo "final $$(( $$(date +%s) - $$(cat $(2)/final.start) )) s" | tee -a $(2)/stage_times.txt
endef

# Stream the routed level with its macros, and copy the pin shapes to the drawing datatype
define gds-stage
	@echo "gds: $(1)"
	@date +%s > $(2)/gds.start
	$(call run-layout,flow/$(1)/config.mk,$(2)/flow,SDC_SOURCE=$(abspath $(3)) do-gds)
	python3 flow/gds_pins.py $(2)/flow/results/ihp-sg13g2/$(1)/base/6_final.gds $(2)/final.gds
	@echo "gds $$(( $$(date +%s) - $$(cat $(2)/gds.start) )) s" | tee -a $(2)/stage_times.txt
endef

# Lane views for the top, one session a corner, from the routed lane
# The views are written from an SDC without set_driving_cell, which names the slow library only,
# and each corner's library gets a name of its own, so that the top reads both.
$(FLOW_LANE_VIEWS) &: $(FLOW_LANE_BUILD)/final.odb
	@echo "abstract: acq_lane"
	cp $(FLOW_LANE_RESULTS)/6_final.odb $(FLOW_LANE_RESULTS)/6_view.odb
	cp $(FLOW_LANE_RESULTS)/6_final.spef $(FLOW_LANE_RESULTS)/6_view.spef
	grep -v '^set_driving_cell' $(FLOW_LANE_RESULTS)/6_final.sdc > $(FLOW_LANE_RESULTS)/6_view.sdc
	$(call run-layout,flow/acq_lane/config.mk,$(FLOW_LANE_BUILD)/flow,SDC_SOURCE=$(abspath $(SDC_LANE)) \
	  ABSTRACT_SOURCE=6_view CORNERS=slow do-generate_abstract)
	$(call run-layout,flow/acq_lane/config.mk,$(FLOW_LANE_BUILD)/flow,SDC_SOURCE=$(abspath $(SDC_LANE)) \
	  ABSTRACT_SOURCE=6_view CORNERS=typ do-generate_abstract)
	$(call run-layout,flow/acq_lane/config.mk,$(FLOW_LANE_BUILD)/flow,SDC_SOURCE=$(abspath $(SDC_LANE)) \
	  ABSTRACT_SOURCE=6_view CORNERS=fast do-generate_abstract)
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

# Pictures of each routed level with the wires and supply grid hidden
.PHONY: placement-pictures
placement-pictures: $(FLOW_LANE_BUILD)/final.odb $(FLOW_TOP_BUILD)/final.odb
	DESIGN_DEF=$(abspath $(FLOW_LANE_BUILD))/final.def IMAGE=$(abspath $(FLOW_LANE_BUILD))/cells.png LEFS="$(FLOW_LANE_LEFS)" \
	  $(call run-viewer-script,flow/placement_image.tcl)
	DESIGN_DEF=$(abspath $(FLOW_TOP_BUILD))/final.def IMAGE=$(abspath $(FLOW_TOP_BUILD))/cells.png LEFS="$(FLOW_TOP_LEFS)" \
	  $(call run-viewer-script,flow/placement_image.tcl)
