# Dwell reports made as a dump ends, with one and two branches

REPORT_BRANCHES_BENCH := tests/top/acq_top_report_branches_tb.sv
REPORT_BRANCHES_BUILD := $(BUILD)/report_branches
REPORT_BRANCHES_RUNS := after_dump slow_host
REPORT_BRANCHES_FAULT_RUNS := after_dump
REPORT_BRANCHES_RELEASE := 9c2d8f3
REPORT_BRANCHES_OLD := $(REPORT_BRANCHES_BUILD)/release_1_4

# RTL of a folder with the package given, listed by the shell since the folders are made in the recipe
report_branches_rtl = $(2) $(1)/acq_twiddle_pkg.sv \
  $$(ls $(1)/*.sv | grep -v -e /acq_pkg.sv -e /acq_twiddle_pkg.sv)

# Copy the package of folder $(1) into $(2) with two branches
define report_branches_two
	@mkdir -p $(2)
	sed 's/localparam int BRANCHES = 1;/localparam int BRANCHES = 2;/' $(1)/acq_pkg.sv > $(2)/acq_pkg.sv
	@grep -q "BRANCHES = 2;" $(2)/acq_pkg.sv || \
	  { echo "bench-report-branches: could not make the two-branch package from $(1)"; exit 1; }
endef

# Run the runs $(4) on the RTL in $(1) with the package $(2), logs named with $(3)
# Each run leaves its exit status and last line in $(REPORT_BRANCHES_BUILD)/$(3)_<run>.last
define report_branches_runs
	@for run in $(4); do \
	  echo "bench-report-branches: $(3) +run=$$run"; \
	  log=$(REPORT_BRANCHES_BUILD)/$(3)_$$run.log; \
	  $(BENCH_SIM) $(BENCH_MODELS) $(call report_branches_rtl,$(1),$(2)) $(REPORT_BRANCHES_BENCH) \
	    --top acq_top_report_branches_tb +run=$$run > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^(report bench|report: (last|dwell))|ERROR" $$log | head -n 40; \
	  echo "exit $$status, $$(tail -n 1 $$log)" > $(REPORT_BRANCHES_BUILD)/$(3)_$$run.last; \
	done
endef

.PHONY: bench-report-branches bench-report-branches-faults

# Pass only when every run of both builds exits cleanly on a last line of BENCH PASS
bench-report-branches:
	$(call report_branches_two,rtl,$(REPORT_BRANCHES_BUILD)/two_branches)
	$(call report_branches_runs,rtl,rtl/acq_pkg.sv,one,$(REPORT_BRANCHES_RUNS))
	$(call report_branches_runs,rtl,$(REPORT_BRANCHES_BUILD)/two_branches/acq_pkg.sv,two,$(REPORT_BRANCHES_RUNS))
	@failed=""; \
	for name in $(foreach run,$(REPORT_BRANCHES_RUNS),one_$(run) two_$(run)); do \
	  if grep -qx "exit 0, BENCH PASS" $(REPORT_BRANCHES_BUILD)/$$name.last; then \
	    echo "bench-report-branches: $$name passed"; \
	  else \
	    echo "bench-report-branches: $$name FAILED, see $(REPORT_BRANCHES_BUILD)/$$name.log"; \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-report-branches: failed:$$failed"; exit 1; fi; \
	echo "bench-report-branches: all runs passed"

# Run the fault runs with two branches on the release 1.4 RTL, passing only if each fails there on its own checks
bench-report-branches-faults:
	@rm -rf $(REPORT_BRANCHES_OLD)
	@mkdir -p $(REPORT_BRANCHES_OLD)
	git archive $(REPORT_BRANCHES_RELEASE) rtl | tar -x -C $(REPORT_BRANCHES_OLD)
	@test -f $(REPORT_BRANCHES_OLD)/rtl/acq_report.sv || \
	  { echo "bench-report-branches-faults: no release RTL in $(REPORT_BRANCHES_OLD)"; exit 1; }
	$(call report_branches_two,$(REPORT_BRANCHES_OLD)/rtl,$(REPORT_BRANCHES_OLD)/two_branches)
	$(call report_branches_runs,$(REPORT_BRANCHES_OLD)/rtl,$(REPORT_BRANCHES_OLD)/two_branches/acq_pkg.sv,release_1_4_two,$(REPORT_BRANCHES_FAULT_RUNS))
	@passed=""; \
	for run in $(REPORT_BRANCHES_FAULT_RUNS); do \
	  last=$(REPORT_BRANCHES_BUILD)/release_1_4_two_$$run.last; \
	  if grep -qx "exit [0-9]*, BENCH FAIL" $$last && \
	     grep -q "reports with room in the FIFO" $(REPORT_BRANCHES_BUILD)/release_1_4_two_$$run.log; then \
	    echo "bench-report-branches-faults: $$run failed on release 1.4 as it must"; \
	  else \
	    echo "bench-report-branches-faults: $$run did not fail on release 1.4 by its checks: $$(cat $$last)"; \
	    passed="$$passed $$run"; \
	  fi; \
	done; \
	if [ -n "$$passed" ]; then echo "bench-report-branches-faults: not failing:$$passed"; exit 1; fi; \
	echo "bench-report-branches-faults: every run failed on release 1.4"
