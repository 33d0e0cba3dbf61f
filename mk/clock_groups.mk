# Clock arrival by sink group

CLOCK_GROUPS_DEF ?= $(FLOW_TOP_BUILD)/final.def
CLOCK_GROUPS_LEFS ?= $(FLOW_LANE_ABSTRACT)/acq_lane.lef $(foreach m,$(FLOW_TOP_MACROS),$(SRAM_DIR)/lef/$(m).lef)
CLOCK_GROUPS = $(PYTHON) scripts/clock_groups.py --lef $(CLOCK_GROUPS_LEFS)
CLOCK_GROUPS_FAULTS = $(FLAT_BUILD)/clock_groups_faults
CLOCK_STAGE ?= cts
CLOCK_STAGE_WIRES = $(or $(if $(filter cts,$(CLOCK_STAGE)),placement),$(if $(filter grt,$(CLOCK_STAGE)),global_routing), \
  $(abspath $(FLOW_TOP_BUILD))/$(CLOCK_STAGE).spef)

.PHONY: clock-groups clock-groups-faults clock-groups-stage

# Group the flat timing's arrivals by region, from the func session of each corner
clock-groups:
	$(CLOCK_GROUPS) --def $(CLOCK_GROUPS_DEF) --label "func, flat" --out $(FLAT_BUILD)/clock_groups.txt \
	  --arrivals $(foreach corner,$(FLAT_CORNERS),$(corner)=$(FLAT_BUILD)/$(corner).func.arrivals)

# Show that the grouping fails on an unreadable arrival and on a register off every region
clock-groups-faults:
	rm -rf $(CLOCK_GROUPS_FAULTS) && mkdir -p $(CLOCK_GROUPS_FAULTS)
	sed '5s/ [0-9.]*$$/ late/' $(FLAT_BUILD)/slow_1p08V_125C.func.arrivals > $(CLOCK_GROUPS_FAULTS)/slow.arrivals
	sed 's/^\(\s*- core_rst\S*\s\+\S\+.*(\s*\)[0-9]\+ [0-9]\+/\11000000 100000/' $(CLOCK_GROUPS_DEF) > $(CLOCK_GROUPS_FAULTS)/moved.def
	@echo "clock-groups-faults: a late arrival cut off at the slow corner, a register moved into a lane"
	@set -o pipefail; if $(CLOCK_GROUPS) --def $(CLOCK_GROUPS_FAULTS)/moved.def --out $(CLOCK_GROUPS_FAULTS)/clock_groups.txt \
	  --arrivals slow_1p08V_125C=$(CLOCK_GROUPS_FAULTS)/slow.arrivals \
	  fast_1p32V_m40C=$(FLAT_BUILD)/fast_1p32V_m40C.func.arrivals | tee $(CLOCK_GROUPS_FAULTS)/check.log; \
	  then echo "clock-groups-faults: the grouping passed bad input"; exit 1; fi
	@grep -q '^MISS  slow_1p08V_125C: line 5 unparsed' $(CLOCK_GROUPS_FAULTS)/check.log && \
	  grep -q '^MISS  fast_1p32V_m40C: core_rst.* lies in no region' $(CLOCK_GROUPS_FAULTS)/check.log || \
	  { echo "clock-groups-faults: the grouping failed for another reason"; exit 1; }
	@echo "clock-groups-faults: both bad inputs failed, as they must"

# Group a saved stage of the top (CLOCK_STAGE = cts, grt or final) on the stage's own wires
clock-groups-stage:
	@for corner in slow fast; do \
	  echo "clock groups: $(CLOCK_STAGE) $$corner"; \
	  env LIBS="$$(case $$corner in slow) echo '$(FLOW_TOP_SLOW_LIBS)';; *) echo '$(FLOW_TOP_FAST_LIBS)';; esac)" \
	    DESIGN_ODB=$(abspath $(FLOW_TOP_BUILD))/$(CLOCK_STAGE).odb PARASITICS=$(CLOCK_STAGE_WIRES) \
	    SDC_SOURCE=$(abspath $(SDC_TOP)) FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(abspath flow) \
	    ARRIVALS_OUT=$(abspath $(FLOW_TOP_BUILD))/$(CLOCK_STAGE).$$corner.arrivals \
	    $(call run-layout-script,flow/clock_stage.tcl) > $(FLOW_TOP_BUILD)/$(CLOCK_STAGE).$$corner.arrivals.log 2>&1 \
	    || { tail -n 20 $(FLOW_TOP_BUILD)/$(CLOCK_STAGE).$$corner.arrivals.log; exit 1; }; \
	done
	$(CLOCK_GROUPS) --def $(FLOW_TOP_BUILD)/$(CLOCK_STAGE).def --label "$(CLOCK_STAGE), $(notdir $(CLOCK_STAGE_WIRES))" \
	  --out $(FLOW_TOP_BUILD)/$(CLOCK_STAGE).clock_groups.txt \
	  --arrivals slow_1p08V_125C=$(FLOW_TOP_BUILD)/$(CLOCK_STAGE).slow.arrivals fast_1p32V_m40C=$(FLOW_TOP_BUILD)/$(CLOCK_STAGE).fast.arrivals
