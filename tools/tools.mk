# Tool commands of the project, included by the Makefile and flow/config.mk

NUM_CORES = 4

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= $(shell command -v laypnr)
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

# Synthesis: $(SYNTHESIZE) OUT_DIR RTL_FILES, with the kit's views named in flow/config.mk
SYNTHESIZE = PLATFORM_DIR=$(KIT_VIEWS) SRAM_DIR=$(SRAM_VIEWS) NUM_CORES=$(NUM_CORES) \
             $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout tool on a script of OpenROAD commands: $(LAYOUT) SCRIPT
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(NUM_CORES)

# Simulator: $(SIMULATE) -f FILES.f --top TOP, and Verilator's options after $(VERILATE)
SIMULATE = $(SIMULATOR) sim
VERILATE = $(SIMULATOR) verilate

# Equivalence: $(EQUIVALENCE) JOB
EQUIVALENCE = $(EQUIVALENCE_TOOL) --config
