# Threshold after a start, dwell report behind a slow dump, bypass codes with bits apart

THRESHOLD_REPORT_BUILD := $(BUILD)/threshold_report
THRESHOLD_REPORT_RUNS := threshold report
THRESHOLD_REPORT_RELEASE := 1e320aa
THRESHOLD_REPORT_OLD := $(THRESHOLD_REPORT_BUILD)/release_1_3

# Runs added since release 1.4, which fail on its RTL
THRESHOLD_REPORT_1_4_RUNS := stopped_dwell
THRESHOLD_REPORT_1_4_RELEASE := 9c2d8f3
THRESHOLD_REPORT_1_4_OLD := $(THRESHOLD_REPORT_BUILD)/release_1_4

# RTL of a folder, packages first, listed by the shell since the release folder is made in the recipe
threshold_report_rtl = $(1)/acq_pkg.sv $(1)/acq_twiddle_pkg.sv \
  $$(ls $(1)/*.sv | grep -v -e /acq_pkg.sv -e /acq_twiddle_pkg.sv)

# Run the top bench's runs $(3) on the RTL in $(1), logs named with $(2)
# Each run leaves its exit status and last line in $(THRESHOLD_REPORT_BUILD)/$(2)_<run>.last
define threshold_report_top_runs
	@mkdir -p $(THRESHOLD_REPORT_BUILD)
	@for run in $(3); do \
	  echo "bench-threshold-report: $(2) +run=$$run"; \
	  log=$(THRESHOLD_REPORT_BUILD)/$(2)_$$run.log; \
	  $(BENCH_SIM) $(BENCH_MODELS) $(call threshold_report_rtl,$(1)) tests/top/acq_top_threshold_report_tb.sv \
	    --top acq_top_threshold_report_tb +run=$$run > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(threshold|report|stopped dwell|cycle [0-9]+: (start|dump of))|ERROR" $$log | head -n 40; \
	  echo "exit $$status, $$(tail -n 1 $$log)" > $(THRESHOLD_REPORT_BUILD)/$(2)_$$run.last; \
	done
endef

# Run the top bench's runs $(3) and the sequencer bench on the RTL in $(1), logs named with $(2)
define threshold_report_benches
	$(call threshold_report_top_runs,$(1),$(2),$(3))
	@echo "bench-threshold-report: $(2) tb_test_seq_bypass"
	@log=$(THRESHOLD_REPORT_BUILD)/$(2)_test_seq.log; \
	$(TEST_ACCESS_SIM) $(1)/acq_pkg.sv $(1)/acq_sync.sv $(1)/acq_test_seq.sv \
	  $(TEST_ACCESS_DIR)/tb_test_seq_bypass.sv --top tb_test_seq_bypass > $$log 2>&1; \
	status=$$?; \
	grep -E "^test sequencer|ERROR" $$log | head -n 40; \
	echo "exit $$status, $$(tail -n 1 $$log)" > $(THRESHOLD_REPORT_BUILD)/$(2)_test_seq.last
endef

.PHONY: bench-threshold-report bench-threshold-report-faults bench-threshold-report-faults-1-4

# Pass only when every bench exits cleanly on a last line of BENCH PASS
bench-threshold-report:
	$(call threshold_report_benches,rtl,current,$(THRESHOLD_REPORT_RUNS) $(THRESHOLD_REPORT_1_4_RUNS))
	@failed=""; \
	for name in $(THRESHOLD_REPORT_RUNS) $(THRESHOLD_REPORT_1_4_RUNS) test_seq; do \
	  if grep -qx "exit 0, BENCH PASS" $(THRESHOLD_REPORT_BUILD)/current_$$name.last; then \
	    echo "bench-threshold-report: $$name passed"; \
	  else \
	    echo "bench-threshold-report: $$name FAILED, see $(THRESHOLD_REPORT_BUILD)/current_$$name.log"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-threshold-report: failed:$$failed"; exit 1; fi; \
	echo "bench-threshold-report: all benches passed"

# Run the same benches on the release 1.3 RTL, passing only if each of them fails there on its own checks
bench-threshold-report-faults:
	@rm -rf $(THRESHOLD_REPORT_OLD)
	@mkdir -p $(THRESHOLD_REPORT_OLD)
	git archive $(THRESHOLD_REPORT_RELEASE) rtl | tar -x -C $(THRESHOLD_REPORT_OLD)
	@test -f $(THRESHOLD_REPORT_OLD)/rtl/acq_top.sv || \
	  { echo "bench-threshold-report-faults: no release RTL in $(THRESHOLD_REPORT_OLD)"; exit 1; }
	$(call threshold_report_benches,$(THRESHOLD_REPORT_OLD)/rtl,release_1_3,$(THRESHOLD_REPORT_RUNS))
	@passed=""; \
	for name in $(THRESHOLD_REPORT_RUNS) test_seq; do \
	  if grep -qx "exit [0-9]*, BENCH FAIL" $(THRESHOLD_REPORT_BUILD)/release_1_3_$$name.last; then \
	    echo "bench-threshold-report-faults: $$name failed on release 1.3 as it must"; \
	  else \
	    echo "bench-threshold-report-faults: $$name did not fail on release 1.3 by its checks:" \
	         "$$(cat $(THRESHOLD_REPORT_BUILD)/release_1_3_$$name.last)"; \
	    passed="$$passed $$name"; \
	  fi; \
	done; \
	if [ -n "$$passed" ]; then echo "bench-threshold-report-faults: not failing:$$passed"; exit 1; fi; \
	echo "bench-threshold-report-faults: every bench failed on release 1.3"

# Run the runs added since release 1.4 on its RTL, passing only if each of them fails there on its own checks
bench-threshold-report-faults-1-4:
	@rm -rf $(THRESHOLD_REPORT_1_4_OLD)
	@mkdir -p $(THRESHOLD_REPORT_1_4_OLD)
	git archive $(THRESHOLD_REPORT_1_4_RELEASE) rtl | tar -x -C $(THRESHOLD_REPORT_1_4_OLD)
	@test -f $(THRESHOLD_REPORT_1_4_OLD)/rtl/acq_top.sv || \
	  { echo "bench-threshold-report-faults-1-4: no release RTL in $(THRESHOLD_REPORT_1_4_OLD)"; exit 1; }
	$(call threshold_report_top_runs,$(THRESHOLD_REPORT_1_4_OLD)/rtl,release_1_4,$(THRESHOLD_REPORT_1_4_RUNS))
	@passed=""; \
	for name in $(THRESHOLD_REPORT_1_4_RUNS); do \
	  if grep -qx "exit [0-9]*, BENCH FAIL" $(THRESHOLD_REPORT_BUILD)/release_1_4_$$name.last && \
	     ! grep -q "watchdog" $(THRESHOLD_REPORT_BUILD)/release_1_4_$$name.log; then \
	    echo "bench-threshold-report-faults-1-4: $$name failed on release 1.4 as it must"; \
	  else \
	    echo "bench-threshold-report-faults-1-4: $$name did not fail on release 1.4 by its checks:" \
	         "$$(cat $(THRESHOLD_REPORT_BUILD)/release_1_4_$$name.last)"; \
	    passed="$$passed $$name"; \
	  fi; \
	done; \
	if [ -n "$$passed" ]; then echo "bench-threshold-report-faults-1-4: not failing:$$passed"; exit 1; fi; \
	echo "bench-threshold-report-faults-1-4: every run failed on release 1.4"
