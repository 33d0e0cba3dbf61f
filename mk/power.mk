# Static drop and current density of the supply grid, from sign-off runs

POWER_RUNS ?= $(BUILD)/signoff/acq_lane $(BUILD)/signoff/acq_top
POWER_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
POWER_LEFS = $(sort $(filter-out $(POWER_TECH_LEF),$(FLOW_LANE_LEFS) $(FLOW_TOP_LEFS)))
POWER_FAULT_RUN ?= $(firstword $(POWER_RUNS))
POWER_FAULTS := $(BUILD)/power_faults

.PHONY: check-ir check-em check-power-faults

# Hold each rail of each level to its share of the drop
check-ir:
	$(PYTHON) scripts/check_ir_drop.py $(POWER_RUNS)

# Hold every supply strap and via to half of the LEF's DC limit
check-em:
	@status=0; for run in $(POWER_RUNS); do \
	  echo "check-em: $$run"; \
	  $(PYTHON) scripts/check_current_density.py $$run --tech-lef $(POWER_TECH_LEF) --lef $(POWER_LEFS) || status=1; \
	done; exit $$status

# Show that both checks fail on a doctored run: a VSS drop 20 times larger, currents 100 times larger.
# The pending list is left out, so no open row can hide the fault.
check-power-faults:
	rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)/ir/ir $(POWER_FAULTS)/em/ir
	ln -s $(abspath $(POWER_FAULT_RUN))/report.json $(POWER_FAULTS)/ir/report.json
	ln -s $(abspath $(POWER_FAULT_RUN))/report.json $(POWER_FAULTS)/em/report.json
	for file in VDD.tcl VDD.log VDD.voltage.csv VSS.tcl VSS.log; do \
	  ln -s $(abspath $(POWER_FAULT_RUN))/ir/$$file $(POWER_FAULTS)/ir/ir/$$file; done
	awk -F, -v OFS=, 'NR > 1 { $$6 = $$6 * 20 } 1' $(POWER_FAULT_RUN)/ir/VSS.voltage.csv > $(POWER_FAULTS)/ir/ir/VSS.voltage.csv
	awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 100 } 1' $(POWER_FAULT_RUN)/ir/VDD.current.csv > $(POWER_FAULTS)/em/ir/VDD.current.csv
	ln -s $(abspath $(POWER_FAULT_RUN))/ir/VSS.current.csv $(POWER_FAULTS)/em/ir/VSS.current.csv
	@echo "check-power-faults: drop check on a VSS drop 20 times larger"
	@set -o pipefail; if $(PYTHON) scripts/check_ir_drop.py $(POWER_FAULTS)/ir --pending /dev/null | tee $(POWER_FAULTS)/ir.log; \
	  then echo "check-power-faults: the drop check passed a doctored run"; exit 1; fi
	@grep -q '^MISS .*: VSS: ' $(POWER_FAULTS)/ir.log || \
	  { echo "check-power-faults: the drop check failed, but not on VSS"; exit 1; }
	@echo "check-power-faults: current check on VDD currents 100 times larger"
	@set -o pipefail; if $(PYTHON) scripts/check_current_density.py $(POWER_FAULTS)/em --tech-lef $(POWER_TECH_LEF) \
	  --lef $(POWER_LEFS) --pending /dev/null | tee $(POWER_FAULTS)/em.log; \
	  then echo "check-power-faults: the current check passed a doctored run"; exit 1; fi
	@grep -q '^MISS .*: Metal1: [1-9]' $(POWER_FAULTS)/em.log || \
	  { echo "check-power-faults: the current check failed, but on no Metal1 strap"; exit 1; }
	@echo "check-power-faults: both checks failed on their doctored runs, as they must"
