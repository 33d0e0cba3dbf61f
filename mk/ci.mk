# Landing checks

SIGNOFF := signoff
SIGNOFF_JOBS := 12

.PHONY: ci ci-model ci-units ci-formal ci-rtl-signoff ci-layout ci-route ci-layout-checks ci-early ci-equivalence

ci: ci-model ci-units ci-formal ci-rtl-signoff ci-layout ci-route ci-layout-checks ci-early ci-equivalence
	@echo "ci: every check passed"

# Check that the generated cases and vectors follow the model
ci-model: model-check
	$(PYTHON) model/gen_lane_cases.py --check
	$(MAKE) --no-print-directory lane-vectors
	git diff --exit-code -- tests/unit/lane/vectors

# Run the unit benches, and the top bench from random starts
ci-units: unit-fft unit-lane unit-lane-branches2 unit-lane-gates-faults bench-top-gates bench-top-starts unit-top-datapath \
          unit-control unit-test-access bench-cmd-order bench-control bench-threshold-report bench-report-branches

# Prove the mutants that the benches cannot reach
ci-formal: formal-mutants

# Run the sign-off command's RTL checks at both levels
ci-rtl-signoff:
	$(SIGNOFF) run signoff/acq_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_lane_rtl
	$(SIGNOFF) run signoff/acq_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_rtl

# Place both levels and hold them to the floorplan
ci-layout: place check-floorplan

# Route both levels and judge their wires, antennas and slack
ci-route: ci-layout
	$(MAKE) --no-print-directory gds-lane gds-top
	$(SIGNOFF) run signoff/acq_lane.toml --only routing,antenna,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_lane_route
	$(SIGNOFF) run signoff/acq_top.toml --only routing,antenna,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_route

# Hold the routed top's TopMetal2 spacing and clock trunk and the lane's rail reach, and probe the
# stricter antenna deck, the congestion report and the reach check
ci-layout-checks: ci-route check-tm2 check-trunk check-rail-reach check-rail-reach-faults antenna-strict-faults \
  congestion-faults

# Judge constraints on each placed level
ci-early: ci-layout
	$(SIGNOFF) run signoff/acq_lane.toml --early $(BUILD)/acq_lane/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_lane_early
	$(SIGNOFF) run signoff/acq_top.toml --early $(BUILD)/acq_top/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_early

# Prove the routed netlists equal to the RTL, and the product registers one by one
ci-equivalence: ci-route equivalence-lane equivalence-top equivalence-faults equivalence-cones equivalence-cones-faults
