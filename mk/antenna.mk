# Antennas on the stricter deck

ANTENNA_BUILD := $(BUILD)/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA_BUILD)/antenna_strict.drc
ANTENNA_LANE_GDS ?= $(BUILD)/acq_lane/final.gds
ANTENNA_TOP_GDS ?= $(BUILD)/acq_top/final.gds
ANTENNA_LANE_DEF ?= $(BUILD)/acq_lane/final.def
ANTENNA_TOP_DEF ?= $(BUILD)/acq_top/final.def
ANTENNA_LANE_LEF ?= $(BUILD)/acq_lane/abstract/acq_lane.lef
ANTENNA_LEFS = $(SYNTH_CELL_LEF) $(ANTENNA_LANE_LEF) \
  $(foreach macro,$(sort $(FLOW_LANE_MACROS) $(FLOW_TOP_MACROS)),$(SRAM_DIR)/lef/$(macro).lef)
ANTENNA_THREADS ?= 4
ANTENNA_STANDING := signoff/antenna_standing.tsv
# Highest metal ratio that can stand, as the specification's Routing section gives it
ANTENNA_CEILING := 220
ANTENNA_PYTHON ?= $(PYTHON_EXE)
ANTENNA_CHECK = $(ANTENNA_PYTHON) scripts/check_antenna_strict.py --standing $(ANTENNA_STANDING) --ceiling $(ANTENNA_CEILING)
ANTENNA_NAMES = $(foreach lef,$(ANTENNA_LEFS),--lef $(lef)) --def acq_lane=$(ANTENNA_LANE_DEF)

.PHONY: antenna-strict antenna-strict-lane antenna-strict-top antenna-strict-faults

# Check both levels
antenna-strict: $(ANTENNA_BUILD)/acq_lane.lyrdb $(ANTENNA_BUILD)/acq_top.lyrdb
	$(ANTENNA_CHECK) $(ANTENNA_NAMES) --def acq_top=$(ANTENNA_TOP_DEF) \
	  --summary $(ANTENNA_BUILD)/summary.txt --markers $(ANTENNA_BUILD)/markers.tsv \
	  --level acq_lane=$(ANTENNA_BUILD)/acq_lane.lyrdb --level acq_top=$(ANTENNA_BUILD)/acq_top.lyrdb

antenna-strict-lane: $(ANTENNA_BUILD)/acq_lane.lyrdb
	$(ANTENNA_CHECK) $(ANTENNA_NAMES) --markers $(ANTENNA_BUILD)/acq_lane.markers.tsv --level acq_lane=$<

antenna-strict-top: $(ANTENNA_BUILD)/acq_top.lyrdb
	$(ANTENNA_CHECK) $(ANTENNA_NAMES) --def acq_top=$(ANTENNA_TOP_DEF) \
	  --markers $(ANTENNA_BUILD)/acq_top.markers.tsv --level acq_top=$<

# Derive the stricter deck from the kit's own
# The deck is replaced only when its text changes, so that an edit here does not rerun both levels.
# The kit's deck sees a diode anywhere on the net, a driver's drain included, and then takes the
# lenient limits for the whole net. This copy counts a diode only for the layers at which it is
# already joined to the gate, and keeps the limits without a diode everywhere.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc mk/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< >$@.tmp
	@test $$(grep -c "area(d) > 0.16 ? 0 : area" $@.tmp) = 1 || { echo "antenna deck: diode edit did not apply"; exit 1; }
	@test $$(grep -c '{ "d" => diode, var =>' $@.tmp) = 1 || { echo "antenna deck: net edit did not apply"; exit 1; }
	@test $$(grep -c "put('has_diode', 0)" $@.tmp) = 1 || { echo "antenna deck: flag edit did not apply"; exit 1; }
	@test $$(grep -c "^script_dir = '" $@.tmp) = 1 || { echo "antenna deck: rule folder edit did not apply"; exit 1; }
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

# Run the deck on each level
# KLayout puts a relative report path beside the input GDS, and it exits with 0 even when it
# cannot save the report. Paths are therefore absolute, and the report is moved into place only
# when it was written, so that a failed run leaves no report for the check to read.
ANTENNA_RUN = mkdir -p $(dir $(3)) && rm -f $(3) $(3).tmp $(3:.lyrdb=.seconds) && echo "antenna: $(2) on $(1)" && \
  start=$$(date +%s) && \
  klayout -b -r $(abspath $(or $(4),$(ANTENNA_DECK))) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3).tmp) \
    -rd threads=$(ANTENNA_THREADS) -rd log=$(abspath $(3:.lyrdb=.log)) >$(3:.lyrdb=.out) 2>&1 && \
  ! grep -q '^ERROR' $(3:.lyrdb=.out) && test -s $(3).tmp && \
  echo $$(( $$(date +%s) - start )) >$(3:.lyrdb=.seconds) && mv $(3).tmp $(3) && \
  echo "antenna: $(2) took $$(cat $(3:.lyrdb=.seconds)) s" || { tail -n 20 $(3:.lyrdb=.out); exit 1; }

# Drop the last summary first, so that a failed run leaves none behind
$(ANTENNA_BUILD)/acq_lane.lyrdb: $(ANTENNA_LANE_GDS) $(ANTENNA_DECK)
	@rm -f $(ANTENNA_BUILD)/summary.txt
	@$(call ANTENNA_RUN,$<,acq_lane,$@)

$(ANTENNA_BUILD)/acq_top.lyrdb: $(ANTENNA_TOP_GDS) $(ANTENNA_DECK)
	@rm -f $(ANTENNA_BUILD)/summary.txt
	@$(call ANTENNA_RUN,$<,acq_top,$@)

# Show that the check fails on bad reports and that the deck sees a gate left bare
# The probe holds two gates, each on a 400 um Metal2 wire that reaches its driver only through
# Metal3. One of them has a diode joined on Metal1, and only the other must be flagged.
ANTENNA_PROBE := $(ANTENNA_BUILD)/probe

antenna-strict-faults: $(ANTENNA_DECK)
	$(ANTENNA_CHECK) --self-test
	@mkdir -p $(ANTENNA_PROBE)
	$(ANTENNA_PYTHON) scripts/antenna_probe.py --build $(ANTENNA_PROBE)/probe.gds
	@$(call ANTENNA_RUN,$(ANTENNA_PROBE)/probe.gds,antenna_probe,$(ANTENNA_PROBE)/probe.lyrdb)
	$(ANTENNA_PYTHON) scripts/antenna_probe.py --judge $(ANTENNA_PROBE)/probe.lyrdb
	@echo "antenna: the check must fail on the probe"
	$(ANTENNA_CHECK) --level antenna_probe=$(ANTENNA_PROBE)/probe.lyrdb | tee $(ANTENNA_PROBE)/check.txt; \
	  test $${PIPESTATUS[0]} = 1
	grep -q "antenna_probe: FAIL 12 markers on 2 gates" $(ANTENNA_PROBE)/check.txt
	@for report in $(wildcard $(ANTENNA_BUILD)/acq_lane.lyrdb $(ANTENNA_BUILD)/acq_top.lyrdb); do \
	  echo "antenna: the check must fail on $$report cut short"; \
	  head -c $$(( $$(stat -c %s $$report) / 2 )) $$report >$(ANTENNA_PROBE)/cut.lyrdb; \
	  ! $(ANTENNA_CHECK) --level cut=$(ANTENNA_PROBE)/cut.lyrdb || exit 1; \
	done

# List the gates closest to the limits
# A copy of the deck with the limits without a diode scaled down lists every gate above that
# share of its limit, with its ratio. It judges nothing and fails only on a missing report.
ANTENNA_HEADROOM ?= 0.5
ANTENNA_HEADROOM_BUILD := $(ANTENNA_BUILD)/headroom
ANTENNA_HEADROOM_DECK := $(ANTENNA_HEADROOM_BUILD)/antenna_headroom.drc

.PHONY: antenna-strict-headroom

antenna-strict-headroom: $(ANTENNA_HEADROOM_BUILD)/acq_lane.lyrdb $(ANTENNA_HEADROOM_BUILD)/acq_top.lyrdb
	$(ANTENNA_CHECK) $(ANTENNA_NAMES) --def acq_top=$(ANTENNA_TOP_DEF) --list-only \
	  --summary $(ANTENNA_HEADROOM_BUILD)/summary.txt --markers $(ANTENNA_HEADROOM_BUILD)/markers.tsv \
	  --level acq_lane=$(ANTENNA_HEADROOM_BUILD)/acq_lane.lyrdb --level acq_top=$(ANTENNA_HEADROOM_BUILD)/acq_top.lyrdb

$(ANTENNA_HEADROOM_DECK): $(ANTENNA_DECK) mk/antenna.mk
	@mkdir -p $(@D)
	sed -e "s/^\(ant_[bd]_ratio = drc_rules\['Ant_[bd]'\].to_f\) *$$/\1 * $(ANTENNA_HEADROOM)/" $< >$@.tmp
	@test $$(grep -c "to_f \* $(ANTENNA_HEADROOM)$$" $@.tmp) = 2 || { echo "antenna deck: limit edit did not apply"; exit 1; }
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(ANTENNA_HEADROOM_BUILD)/acq_lane.lyrdb: $(ANTENNA_LANE_GDS) $(ANTENNA_HEADROOM_DECK)
	@$(call ANTENNA_RUN,$<,acq_lane,$@,$(ANTENNA_HEADROOM_DECK))

$(ANTENNA_HEADROOM_BUILD)/acq_top.lyrdb: $(ANTENNA_TOP_GDS) $(ANTENNA_HEADROOM_DECK)
	@$(call ANTENNA_RUN,$<,acq_top,$@,$(ANTENNA_HEADROOM_DECK))
