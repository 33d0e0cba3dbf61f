# Command parser against its release 1.4 form, cycle by cycle

PARSER_RETIME_BUILD := $(BUILD)/parser_retime
PARSER_RETIME_RELEASE := 9c2d8f3
PARSER_RETIME_STEPS := 20
YOSYS ?= yosys

.PHONY: equiv-parser equiv-parser-faults

# Prove every output of the parser in $(1) equal to the release's for PARSER_RETIME_STEPS cycles
# from a reset, with every input free, and log the proof as $(2)
# Every register starts undefined, as at power-up, and an output is compared in each cycle where
# the release's is defined. The parser that decides a word in the cycle after it is taken holds
# no copy of the release's decode register, so no common start value of that register exists.
define parser_retime_proof
	@mkdir -p $(PARSER_RETIME_BUILD)
	git show $(PARSER_RETIME_RELEASE):rtl/acq_cmd_parser.sv | \
	  sed 's/^module acq_cmd_parser/module release_parser/' > $(PARSER_RETIME_BUILD)/release_parser.sv
	sed 's/^module acq_cmd_parser/module current_parser/' $(1) > $(PARSER_RETIME_BUILD)/current_parser.sv
	@grep -q "^module release_parser" $(PARSER_RETIME_BUILD)/release_parser.sv && \
	  grep -q "^module current_parser" $(PARSER_RETIME_BUILD)/current_parser.sv || \
	  { echo "equiv-parser: a parser was not renamed"; exit 1; }
	@echo "equiv-parser: $(2), $(PARSER_RETIME_STEPS) cycles"
	-$(YOSYS) -q -l $(PARSER_RETIME_BUILD)/$(2).log -p "\
	  read_slang rtl/acq_pkg.sv $(PARSER_RETIME_BUILD)/release_parser.sv $(PARSER_RETIME_BUILD)/current_parser.sv \
	    --top release_parser --top current_parser --ignore-assertions; \
	  proc; opt_clean; \
	  miter -equiv -flatten -make_assert -ignore_gold_x release_parser current_parser miter; \
	  hierarchy -top miter; opt -fast; \
	  sat -verify -prove-asserts -set-init-undef -set-def-inputs -set-at 1 in_rst 1 \
	    -tempinduct-baseonly -maxsteps $(PARSER_RETIME_STEPS)" > /dev/null 2>&1
endef

# Pass only when the bounded proof reaches its last cycle
equiv-parser:
	$(call parser_retime_proof,rtl/acq_cmd_parser.sv,current)
	@grep -q "Base case for induction length $(PARSER_RETIME_STEPS) proven" $(PARSER_RETIME_BUILD)/current.log || \
	  { grep -E "ERROR|FAIL" $(PARSER_RETIME_BUILD)/current.log | head -5; \
	    echo "equiv-parser: the parser differs from release 1.4 or the proof did not end"; exit 1; }
	@echo "equiv-parser: every output equal to release 1.4 for $(PARSER_RETIME_STEPS) cycles after a reset"

# A parser whose dump header no longer waits must fail the same proof
equiv-parser-faults:
	@mkdir -p $(PARSER_RETIME_BUILD)
	sed 's/&& !(dump_class && prior_dump_wait)/\&\& 1'"'"'b1/' rtl/acq_cmd_parser.sv > $(PARSER_RETIME_BUILD)/bad_parser.sv
	@! cmp -s rtl/acq_cmd_parser.sv $(PARSER_RETIME_BUILD)/bad_parser.sv || \
	  { echo "equiv-parser-faults: the fault was not put in"; exit 1; }
	$(call parser_retime_proof,$(PARSER_RETIME_BUILD)/bad_parser.sv,bad)
	@grep -q "model found for base case: FAIL" $(PARSER_RETIME_BUILD)/bad.log || \
	  { echo "equiv-parser-faults: the proof passed a parser whose dump header does not wait"; exit 1; }
	@echo "equiv-parser-faults: the proof failed on a parser whose dump header does not wait, as it must"
