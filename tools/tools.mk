# Tool names and common options

SIM := poppy sim
SIM_FLAGS := --threads 1
SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2
SRAM_VERILOG := $(KIT)/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(KIT)/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS := $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v
SIM_DEFINES := -DFUNCTIONAL

# Start registers of the named modules from random values (seed, modules)
SIM_RANDOM_START = --two-state=random:$(1) $(foreach module,$(2),--two-state-module $(module))

# Start the cells' sequential tables of a netlist from 0, 1 or random:SEED; empty starts from X
SIM_NETLIST_START = $(if $(1),-initreg $(1))

# Layout flow commands
include tools/flow.mk

# Equivalence check commands
include tools/eqcheck.mk
