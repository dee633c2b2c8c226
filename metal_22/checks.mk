# Own checks of release 2.2, included by metal_22/metal.mk

METAL_CHECKS := build/checks/metal_22
METAL_USED_SPARES ?= $(METAL_PLAN)/used_spares.tsv
METAL_CHECK_DEF ?= $(METAL_RESULTS)/6_final.def
METAL_CHECK_GDS ?= $(METAL_RESULTS)/6_final.gds
METAL_COVERAGE ?= $(METAL_CHECKS)/spare_coverage.tsv
METAL_GDS_LAYERS ?= $(METAL_CHECKS)/gds_layers.tsv

.PHONY: metal-check-floorplan metal-check-spares metal-check-scan-shift metal-checks metal-check-gds metal-fault-def

# Floorplan and scan
# The used spare flop counts on its chain, so the chains are 2.1's plus the
# flops of the record. The window is 2.1's, since no cell was added.
metal-check-floorplan: $(METAL_CHECKS)/6_placed.def $(METAL_USED_SPARES)
	UTILIZATION_WINDOW="55.8 57.8 60.0" USED_SPARES=$(METAL_USED_SPARES) PLACED_DEF=$< LEF_FILES="$(LEFS)" \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

$(METAL_CHECKS)/6_placed.def: $(METAL_RESULTS)/6_final.odb eco/write_placed_def.tcl
	mkdir -p $(@D)
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT) eco/write_placed_def.tcl > $(@D)/6_placed.log 2>&1 \
	    || { tail -n 20 $(@D)/6_placed.log; exit 1; }

# Spare groups
# Groups without a used cell are held to the mix, and the others keep their
# unused cells tied. Coverage is measured per cell type from the groups that
# still hold an unused cell of it, and the tiles that lost it are listed in
# METAL_COVERAGE for the release notes and the spare map.
metal-check-spares: $(METAL_RESULTS)/6_final.odb scripts/check_spares.tcl $(METAL_USED_SPARES)
	mkdir -p $(METAL_CHECKS) $(dir $(METAL_COVERAGE))
	SPARE_GROUPS="$(SPARE_GROUPS)" SPARE_DISTANCE_UM="$(SPARE_DISTANCE_UM)" \
	    SPARE_DENSE_DISTANCE_UM="$(SPARE_DENSE_DISTANCE_UM)" SPARE_DENSE_UNITS="$(SPARE_DENSE_UNITS)" \
	    SPARE_STRIP="$(SPARE_STRIP)" USED_SPARES=$(METAL_USED_SPARES) SPARE_COVERAGE=$(METAL_COVERAGE) \
	    LAYOUT_DEF=$(METAL_CHECK_DEF) LEF_FILES="$(LEFS)" $(OPENROAD) -exit -no_splash scripts/check_spares.tcl

# Stitching report of 2.2
# Traced from the routed netlist and held to 2.1's: each chain must be 2.1's
# in order once the record's flops are taken out. The scan shift check then
# takes its chain lengths from this report.
METAL_STITCH := $(METAL_CHECKS)/stitch/scan_chains.txt
METAL_STITCH_REPORT ?= $(METAL_STITCH)

$(METAL_STITCH): $(METAL_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.odb $(METAL_USED_SPARES) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py $(METAL_RESULTS)/6_final.v --used-spares $(METAL_USED_SPARES) --balance 2 \
	    --base $(SPARE_RESULTS)/6_final.v --write-report $@ > $(@D)/stitch.log || { cat $(@D)/stitch.log; exit 1; }
	grep '^chain [0-9]:' $(@D)/stitch.log

# Four-state reset (RTL, synthesis, routed), scan shift, the candidate file's
# ports at 6.510 ns and equivalence of the routed netlist with the patched
# RTL, on the 2.2 layout. Synthesis here is the patched RTL's own.
METAL_CHECK_SETTINGS = CHECKS_DIR=$(METAL_CHECKS) CHECKS_PLACED_DB=$(CURDIR)/$(METAL_RESULTS)/6_final.odb \
                       CHECKS_STITCH_REPORT=$(METAL_STITCH_REPORT) CHECKS_SYNTH_NETLIST=$(METAL_NETLIST) \
                       CHECKS_RTL="$(METAL_RTL)" EQUIVALENCE_DIR=$(METAL_CHECKS)/equivalence \
                       DESIGN_JSON=metal_22/design.json USED_SPARES=$(METAL_USED_SPARES) \
                       FOUR_STATE_TB=$(CURDIR)/$(METAL_SRC)/tests/four_state/four_state_tb.sv

metal-checks: $(METAL_RESULTS)/6_final.odb $(METAL_STITCH_REPORT) $(METAL_SRC)/.patched
	PIMD_CORE_PERIOD=6.510 DESIGN_JSON=metal_22/design.json $(MAKE) --no-print-directory checks \
	    $(METAL_CHECK_SETTINGS)

metal-check-scan-shift: $(METAL_RESULTS)/6_final.odb $(METAL_STITCH_REPORT)
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory check-scan-shift $(METAL_CHECK_SETTINGS)

# Layers of the 2.2 GDS against 2.1's
# Only Metal1 to Metal5 and Via1 to Via4 may differ. The layers that do are
# written to METAL_GDS_LAYERS for the mask list.
metal-check-gds: $(SPARE_RESULTS)/6_final.gds $(METAL_CHECK_GDS) scripts/compare_gds_layers.py
	mkdir -p $(METAL_CHECKS) $(dir $(METAL_GDS_LAYERS))
	python3 scripts/compare_gds_layers.py --threads $(NUM_CORES) --changed $(METAL_GDS_LAYERS) \
	    $(SPARE_RESULTS)/6_final.gds $(METAL_CHECK_GDS)

# Deliberate faults on the 2.2 DEF
# The script edits the DEF where it stands, so this is run only in a throwaway
# copy of the project, as sign-off's fault runs do.
metal-fault-def:
	$(if $(FAULT_SCRIPT),,$(error FAULT_SCRIPT names the fault script))
	STAGE_DEF=$(METAL_CHECK_DEF) LEF_FILES="$(LEFS)" $(OPENROAD) -exit -no_splash $(FAULT_SCRIPT)
