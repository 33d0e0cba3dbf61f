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

.PHONY: unit-lane unit-lane-branches2 unit-lane-gates-faults lane-vectors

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

# Run the clock gate schedule bench on a lane with one RTL file changed by a sed script, which
# must fail and report a text: $(1) fault, $(2) file under rtl; the script and the text are
# LANE_GATE_FAULT_SED_$(1) and LANE_GATE_FAULT_TEXT_$(1)
define lane_gate_fault
	@mkdir -p $(LANE_BUILD)/gate_faults/$(1)
	@echo "unit-lane-gates-faults: $(1)"
	@sed '$(LANE_GATE_FAULT_SED_$(1))' rtl/$(2) > $(LANE_BUILD)/gate_faults/$(1)/$(2)
	@if cmp -s rtl/$(2) $(LANE_BUILD)/gate_faults/$(1)/$(2); then \
	  echo "unit-lane-gates-faults: $(1) changed nothing in rtl/$(2)"; exit 1; fi
	@$(LANE_SIM) $(SRAM_MODELS) rtl/acq_pkg.sv $(filter-out rtl/$(2),$(LANE_UNITS)) \
	  $(LANE_BUILD)/gate_faults/$(1)/$(2) $(LANE_GATE_SCHEDULE) $(LANE_DIR)/acq_lane_gate_tb.sv \
	  --top acq_lane_gate_tb > $(LANE_BUILD)/gate_faults/$(1)/run.log 2>&1 || true
	@if tail -n 1 $(LANE_BUILD)/gate_faults/$(1)/run.log | grep -qx "BENCH PASS"; then \
	  echo "unit-lane-gates-faults: the bench passed $(1)"; exit 1; fi
	@grep -q "$(LANE_GATE_FAULT_TEXT_$(1))" $(LANE_BUILD)/gate_faults/$(1)/run.log || \
	  { echo "unit-lane-gates-faults: $(1) failed without reporting '$(LANE_GATE_FAULT_TEXT_$(1))'"; exit 1; }
	@echo "unit-lane-gates-faults: $(1) caught"

endef

# Gates that the schedule does not allow: a segment gate and a twiddle gate without their reset
# term (the segment's also fails the reset flush at the ports), a segment's early window lost, and
# the spaced bit's compare moved to epoch 0
LANE_GATE_FAULT_SED_segment_reset := s/(rst && !test_mode) || //
LANE_GATE_FAULT_TEXT_segment_reset := outputs checked in reset, [1-9]
LANE_GATE_FAULT_SED_twiddle_reset := s/(rst && !test_mode) || //
LANE_GATE_FAULT_TEXT_twiddle_reset := u_twiddle5.u_gate stopped the edge; the schedule clocks it
LANE_GATE_FAULT_SED_segment_early := s/in_position < 7.(FIRST)/in_position > 127/
LANE_GATE_FAULT_TEXT_segment_early := passed the edge; the schedule stops it
LANE_GATE_FAULT_SED_spaced_compare := s/(epoch == 2.d1 && in_count/(epoch == 0 \&\& in_count/
LANE_GATE_FAULT_TEXT_spaced_compare := passed the edge; the schedule stops it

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

# Show that the gate bench fails on each of those gates
unit-lane-gates-faults:
	$(call lane_gate_fault,segment_reset,acq_sdf_stage.sv)
	$(call lane_gate_fault,twiddle_reset,acq_twiddle_mult.sv)
	$(call lane_gate_fault,segment_early,acq_sdf_stage.sv)
	$(call lane_gate_fault,spaced_compare,acq_sdf_stage.sv)
	@echo "unit-lane-gates-faults: every fault failed the bench, as it must"

lane-vectors:
	python3 $(LANE_DIR)/gen_vectors.py --out $(LANE_VECTORS)
