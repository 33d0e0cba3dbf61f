# Synthesis and layout commands

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS := 8
PNR_EXE = $(or $(shell command -v $(PNR)),$(error layout tool $(PNR) not found))
OPENROAD_VIEWER := openroad

# Slow-corner views that synthesis maps against
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(KIT)/libs.ref/sg13g2_sram
SYNTH_CELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SYNTH_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SYNTH_CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Synthesize one level: design, output folder, RTL files, SDC, macros, block Liberty, block LEF,
# synthesis budgets
define run-synthesis
mkdir -p $(2)
@echo "synthesis: $(1)"
env DESIGN=$(1) SYNTH_OUT=$(abspath $(2)) RTL_FILES="$(abspath $(3))" SDC=$(abspath $(4)) \
  CELL_LIB=$(SYNTH_CELL_LIB) TECH_LEF=$(SYNTH_TECH_LEF) CELL_LEF=$(SYNTH_CELL_LEF) \
  MACRO_LIBS="$(foreach m,$(5),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" \
  MACRO_LEFS="$(foreach m,$(5),$(SRAM_DIR)/lef/$(m).lef)" \
  BLOCK_LIBS="$(abspath $(6))" BLOCK_LEFS="$(abspath $(7))" SYNTH_EXTRA_SDC="$(if $(8),$(abspath $(8)))" \
  THREADS=$(FLOW_THREADS) \
  /usr/bin/time -f "synthesis %e s" -a -o $(2)/../stage_times.txt $(SYNTH) tools/synth.tcl 2>&1 | tee $(2)/synth.log; test $${PIPESTATUS[0]} -eq 0
endef

# Hooks in the layout tool's own commands
LAYOUT_TOOL_HOOKS := tools/cts_skew.tcl tools/route_repair.tcl

# Run steps of the layout flow for one level: config, work folder, make targets
define run-layout
mkdir -p $(2)
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) PRE_CTS_TCL=$(abspath tools/cts_skew.tcl) \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl) $(3)
endef

# Run a script in the layout tool, or in the viewer for pictures
run-layout-script = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1)
run-viewer-script = QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEWER) -exit -no_init -no_splash $(1)

# Print the global router's overflow and tightest-area lines of a global routing log
layout-overflow-lines = grep -E 'GRT-90(10|11)' $(1)
