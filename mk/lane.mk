# Lane partition unit tests

LANE_DIR := tests/unit/lane
LANE_BUILD := $(BUILD)/lane
LANE_VECTORS := $(LANE_DIR)/vectors
LANE_SIM = $(SIM) $(SIM_FLAGS) $(SIM_DEFINES)
LANE_UNITS := $(CELL_MODELS) rtl/acq_twiddle_pkg.sv rtl/acq_clock_gate.sv rtl/acq_sram_1p_code.sv rtl/acq_sram_2p_256x32.sv \
              rtl/acq_sdf_stage.sv rtl/acq_twiddle_mult.sv rtl/acq_fft128.sv rtl/acq_ifft128.sv \
              rtl/acq_wbc_in.sv rtl/acq_wbc_out.sv rtl/acq_excision.sv rtl/acq_code_mult.sv \
              rtl/acq_lane.sv
LANE_BENCHES := acq_excision_tb acq_code_mult_tb acq_lane_unit_tb
LANE_GATE_SCHEDULE := tests/gates/acq_gate_schedule.sv

.PHONY: unit-lane unit-lane-branches2 lane-vectors

# Run one bench on a package and a vector folder, passing only on BENCH PASS
define lane_run
	@mkdir -p $(LANE_BUILD)
	@echo "unit-lane: $(1) with $(3)"
	@set -o pipefail; $(LANE_SIM) $(SRAM_MODELS) $(2) $(LANE_UNITS) $(LANE_DIR)/$(1).sv --top $(1) \
	  +vectors=$(3) 2>&1 | tee $(LANE_BUILD)/$(1)$(4).log
	@tail -n 1 $(LANE_BUILD)/$(1)$(4).log | grep -qx "BENCH PASS"

endef

# Run the clock gate schedule bench on a package, passing only on BENCH PASS
define lane_gate_run
	@mkdir -p $(LANE_BUILD)
	@echo "unit-lane: acq_lane_gate_tb$(2)"
	@set -o pipefail; $(LANE_SIM) $(SRAM_MODELS) $(1) $(LANE_UNITS) $(LANE_GATE_SCHEDULE) \
	  $(LANE_DIR)/acq_lane_gate_tb.sv --top acq_lane_gate_tb 2>&1 | tee $(LANE_BUILD)/acq_lane_gate_tb$(2).log
	@tail -n 1 $(LANE_BUILD)/acq_lane_gate_tb$(2).log | grep -qx "BENCH PASS"

endef

unit-lane:
	$(foreach bench,$(LANE_BENCHES),$(call lane_run,$(bench),rtl/acq_pkg.sv,$(LANE_VECTORS),))
	$(LANE_SIM) $(SRAM_MODELS) rtl/acq_pkg.sv $(LANE_UNITS) $(LANE_DIR)/acq_lane_test_tb.sv \
	  --top acq_lane_test_tb
	$(call lane_gate_run,rtl/acq_pkg.sv,)

# Build the lane with two branches from a copy of the package
unit-lane-branches2:
	@mkdir -p $(LANE_BUILD)/branches2
	sed 's/localparam int BRANCHES = 1;/localparam int BRANCHES = 2;/' rtl/acq_pkg.sv \
	  > $(LANE_BUILD)/branches2/acq_pkg.sv
	grep -q "BRANCHES = 2;" $(LANE_BUILD)/branches2/acq_pkg.sv
	python3 $(LANE_DIR)/gen_vectors.py --branches 2 --out $(LANE_BUILD)/branches2
	$(foreach bench,$(LANE_BENCHES),$(call lane_run,$(bench),$(LANE_BUILD)/branches2/acq_pkg.sv,$(LANE_BUILD)/branches2,_branches2))
	$(LANE_SIM) $(SRAM_MODELS) $(LANE_BUILD)/branches2/acq_pkg.sv $(LANE_UNITS) $(LANE_DIR)/acq_lane_test_tb.sv \
	  --top acq_lane_test_tb
	$(call lane_gate_run,$(LANE_BUILD)/branches2/acq_pkg.sv,_branches2)

lane-vectors:
	python3 $(LANE_DIR)/gen_vectors.py --out $(LANE_VECTORS)
