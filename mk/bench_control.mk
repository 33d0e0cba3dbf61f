# Start, stop and dump control at the top's ports

CONTROL_BENCH := tests/top/acq_top_control_tb.sv
CONTROL_BENCH_BUILD := $(BENCH_BUILD)/control
CONTROL_BENCH_RUNS := stop_beat0 start_tail dump_abandoned dump_half dump_first stop_fault timing

# Runs that reproduce a fault of release 1.3, and that release's RTL
CONTROL_FAULT_RUNS := stop_beat0 start_tail dump_abandoned dump_half dump_first timing
CONTROL_FAULT_COMMIT := 1e320aa
CONTROL_FAULT_RTL_DIR := $(CONTROL_BENCH_BUILD)/release_1_3

.PHONY: bench-control bench-control-faults

# Run every run and pass only if each ends on BENCH PASS
bench-control:
	@mkdir -p $(CONTROL_BENCH_BUILD)
	@failed=""; \
	for run in $(CONTROL_BENCH_RUNS); do \
	  log=$(CONTROL_BENCH_BUILD)/$$run.log; \
	  echo "bench-control: +run=$$run"; \
	  $(BENCH_SIM) $(BENCH_MODELS) $(BENCH_RTL) $(CONTROL_BENCH) --top acq_top_control_tb +run=$$run > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^(control bench|FIGURE)|[Ee]rror|ERROR' $$log; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "bench-control: $$run passed"; \
	  else \
	    echo "bench-control: $$run FAILED, log in $$log"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-control failed:$$failed"; exit 1; fi; \
	echo "bench-control: all runs passed"

# Run the fault runs on the release 1.3 RTL and pass only if each fails there
bench-control-faults:
	@rm -rf $(CONTROL_FAULT_RTL_DIR)
	@mkdir -p $(CONTROL_FAULT_RTL_DIR)
	@git archive $(CONTROL_FAULT_COMMIT) rtl | tar -x -C $(CONTROL_FAULT_RTL_DIR)
	@packages="$(addprefix $(CONTROL_FAULT_RTL_DIR)/,$(BENCH_PACKAGES))"; \
	old_rtl="$$packages $$(ls $(CONTROL_FAULT_RTL_DIR)/rtl/*.sv | grep -v -F -x $(addprefix -e ,$(addprefix $(CONTROL_FAULT_RTL_DIR)/,$(BENCH_PACKAGES))))"; \
	for file in $$packages; do \
	  if [ ! -f $$file ]; then echo "bench-control-faults: $$file missing from $(CONTROL_FAULT_COMMIT)"; exit 1; fi; \
	done; \
	passed=""; \
	for run in $(CONTROL_FAULT_RUNS); do \
	  log=$(CONTROL_BENCH_BUILD)/release_1_3_$$run.log; \
	  echo "bench-control-faults: +run=$$run on $(CONTROL_FAULT_COMMIT)"; \
	  $(BENCH_SIM) $(BENCH_MODELS) $$old_rtl $(CONTROL_BENCH) --top acq_top_control_tb +run=$$run > $$log 2>&1; \
	  last=$$(tail -n 1 $$log); \
	  if [ "$$last" = "BENCH FAIL" ]; then \
	    grep -m 3 -E '[Ee]rror|ERROR' $$log; \
	    echo "bench-control-faults: $$run failed on $(CONTROL_FAULT_COMMIT) as expected"; \
	  else \
	    echo "bench-control-faults: $$run ended '$$last' on $(CONTROL_FAULT_COMMIT), expected BENCH FAIL"; \
	    passed="$$passed $$run"; \
	  fi; \
	done; \
	if [ -n "$$passed" ]; then echo "bench-control-faults: not reproduced:$$passed"; exit 1; fi; \
	echo "bench-control-faults: every fault reproduced"
