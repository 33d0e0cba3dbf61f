# Proofs that mutants left by the top's benches change no port

SBY ?= sby
FORMAL_BUILD := $(BUILD)/formal
FORMAL_TASKS := proof bad_gate bad_data dump bad_dump

.PHONY: formal-mutants

# The bad tasks break one check each and pass only when their proof fails
formal-mutants:
	@mkdir -p $(FORMAL_BUILD)
	@for task in $(FORMAL_TASKS); do \
	  echo "formal-mutants: running $$task"; \
	  start=$$(date +%s); \
	  if ! $(SBY) -f tests/formal/acq_mutants.sby -d $(FORMAL_BUILD)/acq_mutants_$$task $$task \
	       > $(FORMAL_BUILD)/acq_mutants_$$task.log 2>&1; then \
	    grep -E "summary|DONE" $(FORMAL_BUILD)/acq_mutants_$$task.log; \
	    echo "formal-mutants: $$task did not end as expected"; exit 1; \
	  fi; \
	  echo "formal-mutants: $$task ended $$(cut -d' ' -f1 $(FORMAL_BUILD)/acq_mutants_$$task/status) as expected" \
	       "in $$(( $$(date +%s) - start )) s"; \
	done
