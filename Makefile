# Pterosaur-PIMD build

SHELL := /bin/bash

include tools/tools.mk

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Layout flow: synthesis, floorplan and placement
# ---------------------------------------------------------------------------

include flow/config.mk
include scripts/checks.mk

FLOW_BUILD := build/flow
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/pimd/base
NETLIST := $(FLOW_BUILD)/synth/pimd.v
RTL := $(sort $(wildcard rtl/*.sv))
SDC := flow/constraints/pimd.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
       PIMD_NETLIST=$(CURDIR)/$(NETLIST)

FLOORPLAN_SCRIPTS := flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl \
                     flow/tracks.tcl flow/fastroute.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl

.PHONY: synth floorplan place flow-ci report-place check-floorplan early image

synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(FLOW_BUILD)/synth
	$(SYNTHESIZE) $(FLOW_BUILD)/synth $(RTL) 2>&1 | tee $(FLOW_BUILD)/synth/synth.log; \
	    test $${PIPESTATUS[0]} -eq 0

$(RESULTS)/1_synth.odb: $(NETLIST) flow/config.mk
	$(ORFS) do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) $(SDC) flow/config.mk
	$(ORFS) do-floorplan

place: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place

$(RESULTS)/%.def: $(RESULTS)/%.odb flow/write_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT) flow/write_def.tcl

# Placed timing at the slow corner in the functional mode
report-place: $(RESULTS)/3_place.odb
	PIMD_MODE=func STAGE_DB=$< REPORT_DIR=$(FLOW_BUILD)/reports \
	    $(LAYOUT) flow/report_place.tcl

# Floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_place.def
	PLACED_DEF=$< LEF_FILES="$(LEFS)" $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# CI: synthesis through placement, then the flow's checks
flow-ci: place report-place check-floorplan

# Sign-off's early checks of constraints on the placed design
early: $(RESULTS)/3_place.def
	signoff run signoff/pimd.toml --early $< --out $(FLOW_BUILD)/early

image: $(FLOW_BUILD)/pimd.png

$(FLOW_BUILD)/pimd.png: $(RESULTS)/3_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LEF_FILES="$(LEFS)" IMAGE=$@ \
	    $(OPENROAD) -exit -no_splash flow/image.tcl

OPENROAD ?= openroad
LEFS = $(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

.PHONY: clean clean-flow
clean: clean-flow

clean-flow:
	rm -rf $(FLOW_BUILD)
