# Interface figures measured at the top's ports

FIGURES_BUILD := $(BUILD)/figures
FIGURES_BENCH := tests/top/acq_top_figures_tb.sv
FIGURES_RUNS := reset cut_stopped cut_running set dump

.PHONY: bench-figures figures-one

# Pass only if every run ends on BENCH PASS
bench-figures:
	@mkdir -p $(FIGURES_BUILD)
	@failed=""; \
	for run in $(FIGURES_RUNS); do \
	  $(MAKE) --no-print-directory figures-one FIGURES_RUN=$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-figures: failed:$$failed"; exit 1; fi; \
	echo "bench-figures: all runs passed"

# Run one figure and show its lines; the last line tells the result
figures-one:
	@mkdir -p $(FIGURES_BUILD)
	@echo "bench-figures: +run=$(FIGURES_RUN)"
	@set -o pipefail; $(BENCH_SIM) $(BENCH_MODELS) $(BENCH_RTL) $(FIGURES_BENCH) --top acq_top_figures_tb \
	  +run=$(FIGURES_RUN) 2>&1 | tee $(FIGURES_BUILD)/$(FIGURES_RUN).log > /dev/null; \
	  grep -E "^(FIGURE|ERROR|Error|error)" $(FIGURES_BUILD)/$(FIGURES_RUN).log; \
	  tail -n 1 $(FIGURES_BUILD)/$(FIGURES_RUN).log
	@tail -n 1 $(FIGURES_BUILD)/$(FIGURES_RUN).log | grep -qx "BENCH PASS"
