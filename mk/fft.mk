# Lane transform unit tests

FFT_DIR := tests/unit/fft
FFT_BUILD := $(BUILD)/fft
FFT_SEED ?= 1
FFT_RTL := $(CELL_MODELS) rtl/acq_pkg.sv rtl/acq_twiddle_pkg.sv rtl/acq_clock_gate.sv rtl/acq_sdf_stage.sv rtl/acq_twiddle_mult.sv \
           rtl/acq_fft128.sv rtl/acq_ifft128.sv
FFT_SIM = $(SIM) $(SIM_FLAGS) $(SIM_DEFINES) $(FFT_RTL) $(FFT_DIR)/tb_fft.sv --top tb_fft
FFT_PASS := tb_fft: 2 passed, 0 failed

.PHONY: unit-fft fft-vectors fft-x-start fft-random-start fft-bad-vectors

unit-fft: fft-x-start fft-random-start fft-bad-vectors
	@echo "unit-fft: all runs passed"

fft-vectors:
	@mkdir -p $(FFT_BUILD)
	python3 $(FFT_DIR)/gen_vectors.py --out $(FFT_BUILD)/vectors --seed $(FFT_SEED)
	python3 $(FFT_DIR)/gen_vectors.py --out $(FFT_BUILD)/bad --seed $(FFT_SEED) --corrupt

# Registers start unknown, so any word that depends on the start state shows as a mismatch
fft-x-start: fft-vectors
	@echo "unit-fft: unknown start state"
	@set -o pipefail; $(FFT_SIM) +vectors=$(FFT_BUILD)/vectors 2>&1 | tee $(FFT_BUILD)/x_start.log
	@grep -qx "$(FFT_PASS)" $(FFT_BUILD)/x_start.log

fft-random-start: fft-vectors
	@echo "unit-fft: random start state, seed $(FFT_SEED)"
	@if [ -z "$(SIM_RANDOM_START)" ]; then \
	  echo "unit-fft: SIM_RANDOM_START is not set in tools/tools.mk, so the random start run cannot run"; \
	  exit 1; \
	fi
	@set -o pipefail; $(FFT_SIM) $(call SIM_RANDOM_START,$(FFT_SEED),acq_fft128 acq_ifft128) \
	  +vectors=$(FFT_BUILD)/vectors 2>&1 | tee $(FFT_BUILD)/random_start.log
	@grep -qx "$(FFT_PASS)" $(FFT_BUILD)/random_start.log

# Pass only if the testbench rejects one flipped bit in each transform's expected words
fft-bad-vectors: fft-vectors
	@echo "unit-fft: corrupted expected words, which must fail"
	@if $(FFT_SIM) +vectors=$(FFT_BUILD)/bad > $(FFT_BUILD)/bad.log 2>&1; then \
	  echo "unit-fft: the testbench passed corrupted vectors"; \
	  exit 1; \
	fi
	@grep -q "tb_fft: forward 3072 words checked, 1 mismatches" $(FFT_BUILD)/bad.log
	@grep -q "tb_fft: inverse 3072 words checked, 1 mismatches" $(FFT_BUILD)/bad.log
	@echo "unit-fft: corrupted vectors were caught"
