# Static drop and current density of the supply grid, from sign-off runs

POWER_RUNS ?= $(BUILD)/signoff/acq_lane $(BUILD)/signoff/acq_top
POWER_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
POWER_LEFS = $(sort $(filter-out $(POWER_TECH_LEF),$(FLOW_LANE_LEFS) $(FLOW_TOP_LEFS)))
POWER_MACRO_LEFS = $(filter-out $(PLATFORM_DIR)/%,$(POWER_LEFS))
POWER_FAULT_RUN ?= $(firstword $(POWER_RUNS))
POWER_FAULT_TOP ?= $(lastword $(POWER_RUNS))
POWER_FAULTS := $(BUILD)/power_faults
POWER_OUT := $(BUILD)/power

# A run lies in BUILD/signoff/NAME and its layout in BUILD/NAME
power-def = $(abspath $(dir $(abspath $(1)))../$(notdir $(1))/final.def)

.PHONY: check-ir check-em check-power-faults power-maps power-reports

# Hold each rail of each level to its share of the drop
check-ir:
	$(PYTHON) scripts/check_ir_drop.py $(POWER_RUNS)

# Hold every supply strap and via to half of the LEF's DC limit
check-em:
	@status=0; for run in $(POWER_RUNS); do \
	  echo "check-em: $$run"; \
	  $(PYTHON) scripts/check_current_density.py $$run --tech-lef $(POWER_TECH_LEF) --lef $(POWER_LEFS) \
	    --level-runs $(POWER_RUNS) || status=1; \
	done; exit $$status

# Draw the drop of each rail of each level
power-maps:
	mkdir -p $(POWER_OUT)
	for run in $(POWER_RUNS); do \
	  $(PYTHON) scripts/drop_map.py $$run --out-dir $(POWER_OUT) --lef $(POWER_MACRO_LEFS) || exit 1; \
	done

# Write the drop and current report of each level. A check that misses still leaves its summary,
# so the report is written; a check that cannot run leaves none, and the report fails.
power-reports: power-maps
	rm -f $(POWER_OUT)/*.json
	-$(PYTHON) scripts/check_ir_drop.py $(POWER_RUNS) --summary $(POWER_OUT)/ir.json | tee $(POWER_OUT)/ir.log
	-for run in $(POWER_RUNS); do \
	  $(PYTHON) scripts/check_current_density.py $$run --tech-lef $(POWER_TECH_LEF) --lef $(POWER_LEFS) \
	    --level-runs $(POWER_RUNS) --summary $(POWER_OUT)/$$(basename $$run).em.json \
	    | tee $(POWER_OUT)/$$(basename $$run).em.log; \
	done
	$(PYTHON) scripts/power_report.py --ir $(POWER_OUT)/ir.json --power-dir $(POWER_OUT) \
	  --out $(POWER_OUT)/power.rst --excerpt $(POWER_OUT)/excerpt.rst
	$(PYTHON) scripts/tap_currents.py $(lastword $(POWER_RUNS)) | tee $(POWER_OUT)/taps.log

# Show that both checks fail on doctored runs. The pending list is left out, so no open row can hide a fault.
check-power-faults:
	rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)/ir/ir $(POWER_FAULTS)/em/ir $(POWER_FAULTS)/lane_power/ir
	@echo "check-power-faults: doctoring $(POWER_FAULT_RUN) and $(POWER_FAULT_TOP)"

# Link the parts of each run that stay as they are
	for fault in ir em; do \
	  ln -s $(abspath $(POWER_FAULT_RUN))/report.json $(abspath $(POWER_FAULT_RUN))/power $(POWER_FAULTS)/$$fault/; \
	  for file in VDD.tcl VDD.log VSS.tcl VSS.log; do \
	    ln -s $(abspath $(POWER_FAULT_RUN))/ir/$$file $(POWER_FAULTS)/$$fault/ir/$$file; done; \
	done
	ln -s $(abspath $(POWER_FAULT_RUN))/ir/VDD.voltage.csv $(POWER_FAULTS)/ir/ir/
	ln -s $(abspath $(POWER_FAULT_TOP))/report.json $(abspath $(POWER_FAULT_TOP))/power $(POWER_FAULTS)/lane_power/
	for file in VDD.log VDD.voltage.csv VDD.current.csv VSS.tcl VSS.log VSS.voltage.csv VSS.current.csv; do \
	  ln -s $(abspath $(POWER_FAULT_TOP))/ir/$$file $(POWER_FAULTS)/lane_power/ir/$$file; done

# Make a VSS drop 20 times larger, VDD currents 100 times larger, a VSS via segment far from any via,
# and a top whose lanes draw nothing on VDD
	awk -F, -v OFS=, 'NR > 1 { $$6 = $$6 * 20 } 1' $(POWER_FAULT_RUN)/ir/VSS.voltage.csv > $(POWER_FAULTS)/ir/ir/VSS.voltage.csv
	awk -F, -v OFS=, 'NR > 1 { $$7 = $$7 * 100 } 1' $(POWER_FAULT_RUN)/ir/VDD.current.csv > $(POWER_FAULTS)/em/ir/VDD.current.csv
	{ cat $(POWER_FAULT_RUN)/ir/VSS.current.csv; echo "Metal4,0.5000,0.5000,Metal5,0.5000,0.5000,1.000e-06"; } \
	  > $(POWER_FAULTS)/em/ir/VSS.current.csv
	sed 's/\(\.u_lane"\) "[^"]*"/\1 "0.0"/g' $(POWER_FAULT_TOP)/ir/VDD.tcl > $(POWER_FAULTS)/lane_power/ir/VDD.tcl

# Copy the level configurations with the lane's share cut to a quarter, and with no share at all
	mkdir -p $(POWER_FAULTS)/tight/signoff $(POWER_FAULTS)/no_share/signoff
	cp signoff/*.toml $(POWER_FAULTS)/tight/signoff/
	cp signoff/*.toml $(POWER_FAULTS)/no_share/signoff/
	sed -i 's/^ir_drop_pct = .*/ir_drop_pct = 0.1/' $(POWER_FAULTS)/tight/signoff/acq_lane.limits.toml
	sed -i '/^ir_drop_pct = /d' $(POWER_FAULTS)/no_share/signoff/acq_lane.limits.toml

	@echo "check-power-faults: drop check on a VSS drop 20 times larger"
	@set -o pipefail; if $(PYTHON) scripts/check_ir_drop.py $(POWER_FAULTS)/ir --pending /dev/null | tee $(POWER_FAULTS)/ir.log; \
	  then echo "check-power-faults: the drop check passed a doctored run"; exit 1; fi
	@grep -q '^MISS .*: VSS: ' $(POWER_FAULTS)/ir.log || \
	  { echo "check-power-faults: the drop check failed, but not on VSS"; exit 1; }

	@echo "check-power-faults: drop check with the lane's share cut from 0.4% to 0.1% in its limits file"
	@set -o pipefail; if $(PYTHON) scripts/check_ir_drop.py $(POWER_FAULT_RUN) --pending /dev/null \
	  --config-dir $(POWER_FAULTS)/tight/signoff | tee $(POWER_FAULTS)/tight.log; \
	  then echo "check-power-faults: the drop check passed against a tighter share"; exit 1; fi
	@grep -q '^MISS .*: VDD: .*(0.125% of' $(POWER_FAULTS)/tight.log || \
	  { echo "check-power-faults: the drop check did not hold VDD to the share of the limits file"; exit 1; }

	@echo "check-power-faults: drop check with no share in the lane's limits file"
	@set -o pipefail; if $(PYTHON) scripts/check_ir_drop.py $(POWER_FAULT_RUN) --pending /dev/null \
	  --config-dir $(POWER_FAULTS)/no_share/signoff | tee $(POWER_FAULTS)/no_share.log; \
	  then echo "check-power-faults: the drop check passed with no share"; exit 1; fi
	@grep -q '^MISS .*: no drop share' $(POWER_FAULTS)/no_share.log || \
	  { echo "check-power-faults: the drop check failed, but not on the missing share"; exit 1; }

	@echo "check-power-faults: drop check on a top whose lanes draw nothing on VDD"
	@set -o pipefail; if $(PYTHON) scripts/check_ir_drop.py $(POWER_FAULTS)/lane_power --pending /dev/null \
	  --summary $(POWER_FAULTS)/lane_power.json | tee $(POWER_FAULTS)/lane_power_ir.log; \
	  then echo "check-power-faults: the drop check passed a top without its lanes' power"; exit 1; fi
	@grep -q '^MISS .*: VDD: .*u_lane (acq_lane) carries 0.0 mW' $(POWER_FAULTS)/lane_power_ir.log || \
	  { echo "check-power-faults: the drop check missed the lanes' missing power"; exit 1; }

	@echo "check-power-faults: current check on via segments beside a drawn via, one of them off its strap"
	$(PYTHON) scripts/check_current_density.py --self-test

	@echo "check-power-faults: current check on VDD currents 100 times larger and a stray VSS via segment"
	@set -o pipefail; if $(PYTHON) scripts/check_current_density.py $(POWER_FAULTS)/em --tech-lef $(POWER_TECH_LEF) \
	  --lef $(POWER_LEFS) --def $(call power-def,$(POWER_FAULT_RUN)) --pending /dev/null | tee $(POWER_FAULTS)/em.log; \
	  then echo "check-power-faults: the current check passed a doctored run"; exit 1; fi
	@grep -q '^MISS .*: Metal1: [1-9]' $(POWER_FAULTS)/em.log || \
	  { echo "check-power-faults: the current check failed, but on no Metal1 strap"; exit 1; }
	@grep -q '^MISS .*: VSS: [0-9]* of [0-9]* segments of VSS.current.csv matched' $(POWER_FAULTS)/em.log || \
	  { echo "check-power-faults: the current check rated every segment of a stray via"; exit 1; }

	@echo "check-power-faults: current check on a top whose lanes draw nothing on VDD"
	@set -o pipefail; if $(PYTHON) scripts/check_current_density.py $(POWER_FAULTS)/lane_power \
	  --tech-lef $(POWER_TECH_LEF) --lef $(POWER_LEFS) --def $(call power-def,$(POWER_FAULT_TOP)) \
	  --pending /dev/null | tee $(POWER_FAULTS)/lane_power_em.log; \
	  then echo "check-power-faults: the current check passed a top without its lanes' power"; exit 1; fi
	@grep -q '^MISS .*: VDD: .*u_lane (acq_lane) carries 0.0 mW' $(POWER_FAULTS)/lane_power_em.log || \
	  { echo "check-power-faults: the current check missed the lanes' missing power"; exit 1; }
	@echo "check-power-faults: every check failed on its doctored run, as it must"

# Break each level's power down by kind, unit and register group, with register loads from an RTL trace
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/register_loads.py --sim "$(BENCH_SIM) $(BENCH_MODELS)" --design designs/acq_top.json \
	  --lane-run $(firstword $(POWER_RUNS)) --top-run $(lastword $(POWER_RUNS)) --out-dir $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUNS) --loads $(POWER_OUT)/register_loads.tsv \
	  --out $(POWER_OUT)/breakdown.txt
