# Top and lane testbenches

BENCH_BUILD := $(BUILD)/bench
BENCH_PACKAGES := rtl/acq_pkg.sv rtl/acq_twiddle_pkg.sv
BENCH_RTL := $(BENCH_PACKAGES) $(filter-out $(BENCH_PACKAGES),$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(SRAM_MODELS) $(CELL_MODELS)
BENCH_SIM = $(SIM) $(SIM_FLAGS) $(SIM_DEFINES)

TOP_CASES := workload jammer_after_reset dwell_boundary swap_after_load end_of_burst \
             midsymbol_start wrap_window fifo_full malformed resets test_modes memory_bist
LANE_CASES := lane_workload lane_halves lane_credit lane_bist lane_random

# Run one case and pass only on a last line of BENCH PASS
define bench_run
	@mkdir -p $(BENCH_BUILD)
	@echo "bench $(2) +case=$(3)"
	@set -o pipefail; $(BENCH_SIM) $(BENCH_MODELS) $(BENCH_RTL) tb/$(1).sv --top $(1) +case=$(3) \
	  2>&1 | tee $(BENCH_BUILD)/$(3).log
	@tail -n 1 $(BENCH_BUILD)/$(3).log | grep -qx "BENCH PASS"
endef

.PHONY: bench bench-top bench-lane bench-top-gates bench-lane-cases bench-lane-cases-check

bench-top:
	$(call bench_run,acq_top_tb,top,$(CASE))

bench-lane:
	$(call bench_run,acq_lane_tb,lane,$(CASE))

# Check the four lanes' clock gates inside the top, passing only on BENCH PASS
bench-top-gates:
	@mkdir -p $(BENCH_BUILD)
	@echo "bench top gates"
	@set -o pipefail; $(BENCH_SIM) $(BENCH_MODELS) $(BENCH_RTL) tests/gates/acq_gate_schedule.sv \
	  tests/top/acq_top_gate_tb.sv --top acq_top_gate_tb 2>&1 | tee $(BENCH_BUILD)/top_gates.log
	@tail -n 1 $(BENCH_BUILD)/top_gates.log | grep -qx "BENCH PASS"

bench:
	@failed=""; \
	for name in $(TOP_CASES); do \
	  $(MAKE) --no-print-directory bench-top CASE=$$name || failed="$$failed $$name"; \
	done; \
	for name in $(LANE_CASES); do \
	  $(MAKE) --no-print-directory bench-lane CASE=$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi; \
	echo "bench: all cases passed"

# Regenerate the lane cases from the reference model, or check them
bench-lane-cases:
	python3 model/gen_lane_cases.py

bench-lane-cases-check:
	python3 model/gen_lane_cases.py --check
