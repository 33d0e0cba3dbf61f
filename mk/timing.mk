# Flat timing across the hierarchy

FLAT_BUILD := $(BUILD)/flat
FLAT_LANE_NETLIST ?= $(BUILD)/acq_lane/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/acq_top/final.v
FLAT_LANE_PARASITICS ?= $(BUILD)/signoff/acq_lane/parasitics
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/acq_top/parasitics
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_MODES := func shift mbist
SRAM_LIB_DIR := $(KIT)/libs.ref/sg13g2_sram/lib
CELL_LIB_DIR := $(PLATFORM_DIR)/lib
SRAM_NAMES := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The SRAM views of the fast corner are characterized at -55 C
flat_libs = $(CELL_LIB_DIR)/sg13g2_stdcell_$(1).lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name)_$(if $(filter fast%,$(1)),fast_1p32V_m55C,$(1)).lib)

FLAT_FAULTS := $(FLAT_BUILD)/faults

.PHONY: flat-timing flat-timing-faults

# Time both levels flat at each corner in each mode, one session each
# The func session of each corner also writes the clock tree.
flat-timing:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/*.summary $(FLAT_BUILD)/*.reset $(FLAT_BUILD)/*.clock $(FLAT_BUILD)/*.arrivals $(FLAT_BUILD)/*.scan_enable \
	  $(FLAT_BUILD)/*.command_port
	@for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    echo "flat timing: $$corner $$mode"; \
	    env FLAT_CORNER=$$corner SIGNOFF_MODE=$$mode FLAT_OUT=$(FLAT_BUILD)/$$corner.$$mode \
	      FLAT_LIBS="$$(case $$corner in slow*) echo '$(call flat_libs,slow_1p08V_125C)';; *) echo '$(call flat_libs,fast_1p32V_m40C)';; esac)" \
	      FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	      FLAT_LANE_SPEF=$(FLAT_LANE_PARASITICS)/$$corner.spef FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$$corner.spef \
	      FLAT_SDC=$(abspath constraints/acq_top.sdc) \
	      $(call run-layout-script,flow/flat_timing.tcl) > $(FLAT_BUILD)/$$corner.$$mode.log 2>&1 \
	      || { tail -n 20 $(FLAT_BUILD)/$$corner.$$mode.log; echo "flat timing: $$corner $$mode did not finish"; exit 1; }; \
	    test -s $(FLAT_BUILD)/$$corner.$$mode.summary || { echo "flat timing: no summary for $$corner $$mode"; exit 1; }; \
	    test -s $(FLAT_BUILD)/$$corner.$$mode.reset || { echo "flat timing: no reset report for $$corner $$mode"; exit 1; }; \
	    test $$mode != shift || test -s $(FLAT_BUILD)/$$corner.$$mode.scan_enable || \
	      { echo "flat timing: no scan enable report for $$corner"; exit 1; }; \
	    test $$mode = shift || test -s $(FLAT_BUILD)/$$corner.$$mode.command_port || \
	      { echo "flat timing: no command port report for $$corner $$mode"; exit 1; }; \
	  done; \
	done
	@cat $(FLAT_BUILD)/*.reset > $(FLAT_BUILD)/reset.txt
	@cat $(FLAT_BUILD)/*.shift.scan_enable > $(FLAT_BUILD)/scan_enable.txt
	@cat $(FLAT_BUILD)/*.func.command_port $(FLAT_BUILD)/*.mbist.command_port > $(FLAT_BUILD)/command_port.txt
	@$(PYTHON) scripts/check_flat_timing.py $(FLAT_BUILD)/*.summary --clock $(FLAT_BUILD)/*.clock \
	  --clock-table $(FLAT_BUILD)/clock_tree.txt

# Show that the check fails on a missing clock report and on a doctored one
flat-timing-faults:
	rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)
	cp $(FLAT_BUILD)/*.summary $(FLAT_FAULTS)/
	sed 's/^missing 0$$/missing 1/' $(FLAT_BUILD)/slow_1p08V_125C.func.clock > $(FLAT_FAULTS)/slow_1p08V_125C.func.clock
	@echo "flat-timing-faults: one arrival missing at the slow corner, no report at the fast one"
	@set -o pipefail; if $(PYTHON) scripts/check_flat_timing.py $(FLAT_FAULTS)/*.summary \
	  --clock $(FLAT_FAULTS)/slow_1p08V_125C.func.clock | tee $(FLAT_FAULTS)/check.log; \
	  then echo "flat-timing-faults: the check passed a doctored clock report"; exit 1; fi
	@grep -q '^MISS  slow_1p08V_125C clock tree: 1 arrivals' $(FLAT_FAULTS)/check.log && \
	  grep -q '^MISS  fast_1p32V_m40C clock tree: no report' $(FLAT_FAULTS)/check.log || \
	  { echo "flat-timing-faults: the check failed for another reason"; exit 1; }
	@echo "flat-timing-faults: both bad reports failed, as they must"
