# Command order at the top's command port

CMD_ORDER_BUILD := $(BUILD)/cmd_order
CMD_ORDER_BENCH := tests/top/acq_top_cmd_order_tb.sv
CMD_ORDER_RUNS := swap_swap swap_load dumps load_stop reports timing
CMD_ORDER_FAULT_RUNS := swap_swap swap_load dumps load_stop reports
CMD_ORDER_OLD := 1e320aa
CMD_ORDER_OLD_RTL_DIR := $(CMD_ORDER_BUILD)/release_1.3

# Order the packages first, as the bench's RTL list does
cmd_order_rtl = $(BENCH_PACKAGES:rtl/%=$(1)/%) \
  $(filter-out $(BENCH_PACKAGES:rtl/%=$(1)/%),$(sort $(wildcard $(1)/*.sv)))

# Run one bench run on the RTL in $(2) and log it as $(3); the last line tells the result
define cmd_order_run
	@echo "bench-cmd-order: +run=$(1) on $(2)"
	@set -o pipefail; $(BENCH_SIM) $(BENCH_MODELS) $(call cmd_order_rtl,$(2)) $(CMD_ORDER_BENCH) \
	  --top acq_top_cmd_order_tb +run=$(1) 2>&1 | tee $(CMD_ORDER_BUILD)/$(3).log > /dev/null; \
	  echo "exit $$?" > $(CMD_ORDER_BUILD)/$(3).status; \
	  grep -E "^(cmd order|FIGURE|ERROR|Error|error)" $(CMD_ORDER_BUILD)/$(3).log | grep -v "timing: .* after"; \
	  tail -n 1 $(CMD_ORDER_BUILD)/$(3).log
endef

.PHONY: bench-cmd-order bench-cmd-order-faults

# Pass only if every run ends on BENCH PASS
bench-cmd-order:
	@mkdir -p $(CMD_ORDER_BUILD)
	@failed=""; \
	for run in $(CMD_ORDER_RUNS); do \
	  $(MAKE) --no-print-directory cmd-order-one CMD_ORDER_RUN=$$run CMD_ORDER_RTL=rtl \
	    CMD_ORDER_LOG=$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-cmd-order: failed:$$failed"; exit 1; fi; \
	echo "bench-cmd-order: all runs passed"

# Pass only if every run ends on BENCH FAIL on the release 1.3 RTL, having run to its end
bench-cmd-order-faults:
	@rm -rf $(CMD_ORDER_OLD_RTL_DIR)
	@mkdir -p $(CMD_ORDER_OLD_RTL_DIR)
	@git archive $(CMD_ORDER_OLD) rtl | tar -x -C $(CMD_ORDER_OLD_RTL_DIR)
	@wrong=""; \
	for run in $(CMD_ORDER_FAULT_RUNS); do \
	  log=$(CMD_ORDER_BUILD)/$${run}_release_1.3.log; \
	  $(MAKE) --no-print-directory cmd-order-one CMD_ORDER_RUN=$$run CMD_ORDER_RTL=$(CMD_ORDER_OLD_RTL_DIR)/rtl \
	    CMD_ORDER_LOG=$${run}_release_1.3 > /dev/null 2>&1; \
	  grep -E "^(ERROR|FIGURE)" $$log | head -n 6; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ]; then \
	    echo "bench-cmd-order-faults: +run=$$run fails on release 1.3, as it must"; \
	  else \
	    echo "bench-cmd-order-faults: +run=$$run did not end on BENCH FAIL on release 1.3"; \
	    wrong="$$wrong $$run"; \
	  fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "bench-cmd-order-faults: failed:$$wrong"; exit 1; fi; \
	echo "bench-cmd-order-faults: every run failed on release 1.3"

.PHONY: cmd-order-one
cmd-order-one:
	@mkdir -p $(CMD_ORDER_BUILD)
	$(call cmd_order_run,$(CMD_ORDER_RUN),$(CMD_ORDER_RTL),$(CMD_ORDER_LOG))
	@grep -qx "exit 0" $(CMD_ORDER_BUILD)/$(CMD_ORDER_LOG).status || \
	  { echo "bench-cmd-order: +run=$(CMD_ORDER_RUN) exited with $$(cat $(CMD_ORDER_BUILD)/$(CMD_ORDER_LOG).status)"; exit 1; }
	@tail -n 1 $(CMD_ORDER_BUILD)/$(CMD_ORDER_LOG).log | grep -qx "BENCH PASS"
