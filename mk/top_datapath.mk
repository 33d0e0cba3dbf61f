# Top datapath unit tests

TOP_DATAPATH_DIR := tests/unit/top_datapath
TOP_DATAPATH_BUILD := $(BUILD)/top_datapath
TOP_DATAPATH_SEED ?= 1
TOP_DATAPATH_PACKAGES := rtl/acq_pkg.sv rtl/acq_twiddle_pkg.sv
TOP_DATAPATH_WIDE_PACKAGES := $(TOP_DATAPATH_BUILD)/two_branches/acq_pkg.sv rtl/acq_twiddle_pkg.sv
TOP_DATAPATH_SIM = $(SIM) $(SIM_FLAGS) $(SIM_DEFINES)

# RTL of each testbench, without the packages
TOP_DATAPATH_RTL_capture_bank := $(SRAM_MODELS) $(CELL_MODELS) rtl/acq_clock_gate.sv rtl/acq_sram_1p_64x64.sv rtl/acq_capture_bank.sv
TOP_DATAPATH_RTL_capture := $(TOP_DATAPATH_RTL_capture_bank) rtl/acq_capture.sv
TOP_DATAPATH_RTL_front_radix4 := rtl/acq_front_radix4.sv
TOP_DATAPATH_RTL_band_mean := $(CELL_MODELS) rtl/acq_clock_gate.sv rtl/acq_band_mean.sv
TOP_DATAPATH_RTL_recombine := rtl/acq_recombine.sv
TOP_DATAPATH_RTL_accumulate := $(SRAM_MODELS) rtl/acq_sram_2p_256x32.sv rtl/acq_accumulate.sv \
                               rtl/acq_peak_search.sv

# Run one testbench: $(1) name, $(2) packages, $(3) log name, $(4) plusargs
define top_datapath_run
	@echo "unit-top-datapath: tb_acq_$(1) ($(3))"
	@set -o pipefail; $(TOP_DATAPATH_SIM) $(2) $(TOP_DATAPATH_RTL_$(1)) $(TOP_DATAPATH_DIR)/tb_acq_$(1).sv \
	  --top tb_acq_$(1) $(4) 2>&1 | tee $(TOP_DATAPATH_BUILD)/$(3).log
	@grep -qx "tb_acq_$(1): [1-9][0-9]* passed, 0 failed" $(TOP_DATAPATH_BUILD)/$(3).log
endef

# Run one testbench that must fail, and show that it reported the one flipped word
define top_datapath_run_bad
	@echo "unit-top-datapath: tb_acq_$(1) with a corrupted expectation, which must fail"
	@if $(TOP_DATAPATH_SIM) $(TOP_DATAPATH_PACKAGES) $(TOP_DATAPATH_RTL_$(1)) $(TOP_DATAPATH_DIR)/tb_acq_$(1).sv \
	  --top tb_acq_$(1) $(2) > $(TOP_DATAPATH_BUILD)/$(1)_bad.log 2>&1; then \
	  echo "unit-top-datapath: tb_acq_$(1) passed a corrupted expectation"; \
	  exit 1; \
	fi
	@grep -q "$(3)" $(TOP_DATAPATH_BUILD)/$(1)_bad.log || \
	  { echo "unit-top-datapath: tb_acq_$(1) failed without reporting '$(3)'"; exit 1; }
	@echo "unit-top-datapath: tb_acq_$(1) caught it"
endef

.PHONY: unit-top-datapath top-datapath-vectors top-datapath-one-branch top-datapath-two-branches \
        top-datapath-bad

unit-top-datapath: top-datapath-one-branch top-datapath-two-branches top-datapath-bad
	@echo "unit-top-datapath: all runs passed"

top-datapath-vectors:
	@mkdir -p $(TOP_DATAPATH_BUILD)/two_branches
	python3 $(TOP_DATAPATH_DIR)/gen_vectors.py --out $(TOP_DATAPATH_BUILD)/vectors --seed $(TOP_DATAPATH_SEED)
	python3 $(TOP_DATAPATH_DIR)/gen_vectors.py --out $(TOP_DATAPATH_BUILD)/bad --seed $(TOP_DATAPATH_SEED) --corrupt
	python3 $(TOP_DATAPATH_DIR)/gen_vectors.py --out $(TOP_DATAPATH_BUILD)/vectors_two --seed $(TOP_DATAPATH_SEED) \
	  --branches 2
	sed 's/localparam int BRANCHES = 1;/localparam int BRANCHES = 2;/' rtl/acq_pkg.sv \
	  > $(TOP_DATAPATH_BUILD)/two_branches/acq_pkg.sv
	@grep -q "BRANCHES = 2;" $(TOP_DATAPATH_BUILD)/two_branches/acq_pkg.sv || \
	  { echo "unit-top-datapath: could not make the two-branch package"; exit 1; }

top-datapath-one-branch: top-datapath-vectors
	$(call top_datapath_run,capture_bank,$(TOP_DATAPATH_PACKAGES),capture_bank,)
	$(call top_datapath_run,capture,$(TOP_DATAPATH_PACKAGES),capture,)
	$(call top_datapath_run,front_radix4,$(TOP_DATAPATH_PACKAGES),front_radix4,+vectors=$(TOP_DATAPATH_BUILD)/vectors)
	$(call top_datapath_run,band_mean,$(TOP_DATAPATH_PACKAGES),band_mean,+vectors=$(TOP_DATAPATH_BUILD)/vectors)
	$(call top_datapath_run,recombine,$(TOP_DATAPATH_PACKAGES),recombine,+vectors=$(TOP_DATAPATH_BUILD)/vectors)
	$(call top_datapath_run,accumulate,$(TOP_DATAPATH_PACKAGES),accumulate,+vectors=$(TOP_DATAPATH_BUILD)/vectors)

# The package sets one branch, so two branches run from a copy of it in the build folder
top-datapath-two-branches: top-datapath-vectors
	$(call top_datapath_run,recombine,$(TOP_DATAPATH_WIDE_PACKAGES),recombine_two,+vectors=$(TOP_DATAPATH_BUILD)/vectors_two)
	$(call top_datapath_run,accumulate,$(TOP_DATAPATH_WIDE_PACKAGES),accumulate_two,+vectors=$(TOP_DATAPATH_BUILD)/vectors_two)

top-datapath-bad: top-datapath-vectors
	$(call top_datapath_run_bad,capture_bank,+corrupt,reads checked. 1 mismatches)
	$(call top_datapath_run_bad,capture,+corrupt,samples checked. 1 mismatches)
	$(call top_datapath_run_bad,front_radix4,+vectors=$(TOP_DATAPATH_BUILD)/bad,words checked. 1 mismatches)
	$(call top_datapath_run_bad,band_mean,+vectors=$(TOP_DATAPATH_BUILD)/bad,thresholds checked. 1 mismatches)
	$(call top_datapath_run_bad,recombine,+vectors=$(TOP_DATAPATH_BUILD)/bad,words checked. 1 mismatches)
	$(call top_datapath_run_bad,accumulate,+vectors=$(TOP_DATAPATH_BUILD)/bad,words checked. 1 mismatches)
	@grep -q "results. 1 mismatches" $(TOP_DATAPATH_BUILD)/accumulate_bad.log || \
	  { echo "unit-top-datapath: tb_acq_accumulate missed the flipped result"; exit 1; }
