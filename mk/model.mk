# Reference model, generated cases and the word-width study

PYTHON ?= python3
MODEL_BUILD := $(BUILD)/model

.PHONY: cases model-check width-study

# Regenerate tests/cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Compare the model with floating point and the cases with the model
model-check:
	$(PYTHON) model/acq_model.py
	@mkdir -p $(MODEL_BUILD)
	@if $(PYTHON) model/acq_model.py --fault order > $(MODEL_BUILD)/fault_order.log 2>&1; then \
	  echo "model-check: a wrong bin order was not detected"; exit 1; \
	else \
	  echo "model-check: a wrong bin order is detected"; \
	fi
	$(PYTHON) model/gen_cases.py --self-test
	$(PYTHON) model/gen_cases.py --check

width-study:
	$(PYTHON) model/width_study.py
