# Control unit tests

CONTROL_RTL := $(CELL_MODELS) rtl/acq_pkg.sv \
               rtl/acq_clock_gate.sv \
               rtl/acq_status_counter.sv \
               rtl/acq_report_fifo.sv \
               rtl/acq_report.sv \
               rtl/acq_dump.sv \
               rtl/acq_code_loader.sv \
               rtl/acq_regs.sv \
               rtl/acq_sequencer.sv \
               rtl/acq_cmd_parser.sv \
               rtl/acq_control.sv
CONTROL_TESTS := tests/unit/control
CONTROL_BUILD := $(BUILD)/control

# Run one bench and pass only on a last line starting with PASS
define control_run
	@mkdir -p $(CONTROL_BUILD)
	@echo "unit-control: $(1)"
	@set -o pipefail; $(SIM) $(SIM_FLAGS) $(SIM_DEFINES) $(CONTROL_RTL) $(CONTROL_TESTS)/$(1).sv --top $(1) \
	  2>&1 | tee $(CONTROL_BUILD)/$(1).log
	@grep -v '^- ' $(CONTROL_BUILD)/$(1).log | tail -n 1 | grep -q '^PASS'
endef

.PHONY: unit-control
unit-control:
	$(call control_run,tb_acq_status_counter)
	$(call control_run,tb_acq_control)
	@echo "unit-control: all benches passed"
