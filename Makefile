# Pterosaur-PIMD build

SHELL := /bin/bash

include tools/tools.mk

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Model, unit benches and sign-off's function checks
# ---------------------------------------------------------------------------

UNIT_BENCHES := wrappers candidate_file apb_regs lane_array lane_clamp capture peak_unit subtract
CASES := $(filter-out grade_153,$(notdir $(wildcard tests/cases/*)))
CI_BUILD := build/ci

.PHONY: ci model-test cases-check unit-test core-test bench-signoff eco-bench-signoff

# The test command: every step below and the flow's checks, with a summary line
ci:
	scripts/ci.sh

model-test:
	python3 -m pytest -q -p no:cacheprovider model

# The committed vectors are the generator's output.
cases-check:
	rm -rf $(CI_BUILD)/cases
	python3 model/gen_cases.py --output $(CI_BUILD)/cases
	diff -r -x grade_153 tests/cases $(CI_BUILD)/cases

unit-test:
	mkdir -p $(CI_BUILD)/unit
	set -e; for bench in $(UNIT_BENCHES); do \
	    $(SIMULATE) -f tests/unit/$$bench.f --top $${bench}_tb --seed 1 --timescale 1ns/1ps \
	        > $(CI_BUILD)/unit/$$bench.log 2>&1 || { tail -n 20 $(CI_BUILD)/unit/$$bench.log; exit 1; }; \
	    tail -n 1 $(CI_BUILD)/unit/$$bench.log; \
	done

# The reset guard's benches, run inside each patched copy that carries the
# guard, whose benches take the copy's own wiring of the synchronizers
GUARD_BENCHES := reset_guard sequencer_guard
.PHONY: guard-test
guard-test: eco-src metal-src power-src
	mkdir -p $(CI_BUILD)/guard
	set -e; for source in $(ECO_SRC) $(METAL_SRC) $(POWER_SRC); do for bench in $(GUARD_BENCHES); do \
	    log=$(CURDIR)/$(CI_BUILD)/guard/$$(basename $$(dirname $$source))_$$bench.log; \
	    (cd $$source && $(SIMULATE) -f tests/unit/$$bench.f --top $${bench}_tb --seed 1 --timescale 1ns/1ps) \
	        > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    echo "$$source $$bench: $$(tail -n 1 $$log)"; \
	done; done

core-test:
	mkdir -p $(CI_BUILD)/unit
	set -e; for name in $(CASES); do \
	    $(SIMULATE) -f tests/unit/core.f --top core_tb --seed 1 --timescale 1ns/1ps +case=tests/cases/$$name \
	        > $(CI_BUILD)/unit/core_$$name.log 2>&1 || { tail -n 20 $(CI_BUILD)/unit/core_$$name.log; exit 1; }; \
	    echo "$$name: $$(tail -n 2 $(CI_BUILD)/unit/core_$$name.log | head -n 1)"; \
	done

bench-signoff:
	signoff run signoff/pimd.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff

# Release 1.1: the patched RTL and testbench
eco-bench-signoff: eco-src
	signoff run signoff/pimd_eco.toml --only lock,design,bench --out $(CI_BUILD)/eco_signoff

# ---------------------------------------------------------------------------
# Layout flow: synthesis, floorplan, placement, clock tree, routing and GDS
# ---------------------------------------------------------------------------

include flow/config.mk
include scripts/checks.mk

FLOW_BUILD := build/flow
RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/pimd/base
NETLIST := $(FLOW_BUILD)/synth/pimd.v
RTL := $(sort $(wildcard rtl/*.sv))
SDC := flow/constraints/pimd.sdc

# A release laid out with 1.0's flow (1.1) gives its folder, sources,
# settings and pin placement by these, in a second make.
FLOW_RTL ?= $(RTL)
FLOW_DESIGN_CONFIG ?= flow/config.mk
FLOW_PIN_PLACEMENT ?=

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_DESIGN_CONFIG) WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
       PIMD_NETLIST=$(CURDIR)/$(NETLIST) PIMD_PIN_PLACEMENT=$(FLOW_PIN_PLACEMENT)

FLOORPLAN_SCRIPTS := flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl \
                     flow/gap_rows.tcl flow/tracks.tcl flow/fastroute.tcl \
                     flow/pdn.tcl
PLACE_SCRIPTS := flow/scan_stitch.tcl
CTS_SCRIPTS := flow/cts_prepare.tcl flow/cts.tcl flow/clock_report.tcl
GLOBAL_ROUTE_SCRIPTS := flow/fastroute.tcl

.PHONY: synth floorplan place cts global-route route final gds layout \
        flow-ci report-place report-timing report-paths check-floorplan early image

synth: $(NETLIST)

$(NETLIST): $(FLOW_RTL) $(SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(FLOW_BUILD)/synth
	$(SYNTHESIZE) $(FLOW_BUILD)/synth $(FLOW_RTL) 2>&1 | tee $(FLOW_BUILD)/synth/synth.log; \
	    test $${PIPESTATUS[0]} -eq 0

$(RESULTS)/1_synth.odb: $(NETLIST) $(sort flow/config.mk $(FLOW_DESIGN_CONFIG))
	$(ORFS) do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) $(SDC) flow/config.mk
	$(ORFS) do-floorplan

place: $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)
	$(ORFS) do-place

cts: place $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SCRIPTS) $(SDC)
	$(ORFS) do-cts

global-route: cts $(RESULTS)/5_1_grt.def

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS)
	$(ORFS) do-5_1_grt

route: global-route $(RESULTS)/5_2_route.def $(RESULTS)/5_route.def

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

$(RESULTS)/5_route.odb: $(RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage writes its own DEF and netlist, ahead of extraction.
final: route $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-final

gds: final $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

layout: gds

$(RESULTS)/%.def: $(RESULTS)/%.odb flow/write_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT) flow/write_def.tcl

# Placed timing at the slow corner in the functional mode
report-place: $(RESULTS)/3_place.odb
	PIMD_MODE=func STAGE_DB=$< REPORT_DIR=$(FLOW_BUILD)/reports \
	    $(LAYOUT) flow/report_place.tcl

# Timing of a stage from the clock tree on, setup at the slow corner and hold at
# the fast one: make report-timing STAGE=5_route
STAGE ?= 6_final
STAGE_PARASITICS = $(if $(filter 4_cts,$(STAGE)),placement,$(if $(filter 5_1_grt,$(STAGE)),global_routing,extraction))
report-timing: $(RESULTS)/$(STAGE).odb flow/report_timing.tcl flow/clock_report.tcl
	STAGE_DB=$< STAGE_SDC=$(RESULTS)/$(STAGE).sdc PARASITICS=$(STAGE_PARASITICS) \
	    REPORT_DIR=$(FLOW_BUILD)/reports $(LAYOUT) flow/report_timing.tcl

# Worst endpoints and port groups of the routed block, on the parasitics of a
# sign-off run: make report-paths SIGNOFF_OUT=build/signoff/pimd
SIGNOFF_OUT ?= build/signoff/pimd
PATHS_DB ?= $(RESULTS)/6_final.odb
PATHS_DIR ?= $(FLOW_BUILD)/reports/paths
report-paths: $(PATHS_DB) scripts/worst_paths.tcl
	set -e; for mode in func shift; do for corner in slow fast; do \
	    spef=$$(ls $(SIGNOFF_OUT)/parasitics/$${corner}_*.spef); \
	    PIMD_MODE=$$mode CORNER=$$corner STAGE_DB=$< PIMD_SDC=$(SDC) SPEF=$$spef \
	        REPORT=$(PATHS_DIR)/$${mode}_$${corner}.txt \
	        $(LAYOUT) scripts/worst_paths.tcl > /dev/null; \
	    cat $(PATHS_DIR)/$${mode}_$${corner}.txt; echo; \
	done; done

# Floorplan and scan targets on the placed design
check-floorplan: $(RESULTS)/3_place.def
	PLACED_DEF=$< LEF_FILES="$(LEFS)" $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# CI: synthesis through placement, then the flow's checks
flow-ci: place report-place check-floorplan

# Sign-off's early checks of constraints on the placed design
early: $(RESULTS)/3_place.def
	signoff run signoff/pimd.toml --early $< --out $(FLOW_BUILD)/early

# The README's picture: make image, then copy it to doc/images/pimd_layout.png
image: $(FLOW_BUILD)/pimd.png

# The script draws its text with Qt, which needs klayout -z rather than -zz.
$(FLOW_BUILD)/pimd.png: $(RESULTS)/6_final.def flow/image.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LEF_FILES="$(LEFS)" IMAGE=$@ \
	    $(KLAYOUT) -z -nc -rx -r flow/image.py

OPENROAD ?= openroad
KLAYOUT ?= klayout
LEFS = $(KIT_VIEWS)/lef/sg13g2_tech.lef $(KIT_VIEWS)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)

# ---------------------------------------------------------------------------
# Hand-off views: GDS, abstract, Liberty by corner, netlist, SPEF and SDC by mode
# ---------------------------------------------------------------------------

include flow/views.mk
include eco/eco.mk
include grade_153/grade.mk
include spare/spare.mk
include metal_22/metal.mk
include power_23/power.mk

.PHONY: clean clean-flow
clean: clean-flow clean-views

clean-flow:
	rm -rf $(FLOW_BUILD)

# ---------------------------------------------------------------------------
# Whole sign-off from a clean checkout
# ---------------------------------------------------------------------------

# Releases 1.0, 1.1 (the ECO on 1.0), 2.0 (the 153.6 MHz grade), 2.1 (2.0
# with spare cells), 2.2 (2.1's recipe on the 2.2 sources) and 2.3 (the grade
# with clock gates): for each, the project's own checks run on the routed
# layout first, then the sign-off command on every check; all must pass.
# signoff-1.0 to signoff-2.3 sign off one release each. make signoff builds
# the six layouts and 1.0's views,
# which the others compare with, and then runs the releases two at a time
# (SIGNOFF_JOBS), each with its log in build/signoff: one sign-off run takes
# up to about 15 GB during DRC and LVS.
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-2.0 signoff-2.1 signoff-2.2 signoff-2.3 signoff-layouts
# SIGNOFF_FLAGS passes --release or --record to the sign-off command, and
# SIGNOFF_FLAGS_1_0 to _2_3 to one release's. Runs side by side must not
# record at once, since each rewrites runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_1_0 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_1_1 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_2_0 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_2_1 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_2_2 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_2_3 ?= $(SIGNOFF_FLAGS)
SIGNOFF_JOBS ?= 2
SIGNOFF_LAYOUTS ?= signoff-layouts
signoff: signoff-layouts
	mkdir -p build/signoff
	printf '%s\n' 2.3 2.2 1.0 2.0 1.1 2.1 | xargs -P $(SIGNOFF_JOBS) -I RELEASE sh -c \
	    '$(MAKE) --no-print-directory signoff-RELEASE SIGNOFF_LAYOUTS= \
	    > build/signoff/signoff-RELEASE.log 2>&1; status=$$?; echo "release RELEASE: exit $$status"; \
	    grep -h "^SIGNOFF " build/signoff/signoff-RELEASE.log; exit $$status'

signoff-layouts: layout
	$(MAKE) --no-print-directory eco-layout grade-layout
	$(MAKE) --no-print-directory spare-layout
	$(MAKE) --no-print-directory metal-layout
	$(MAKE) --no-print-directory power-spare-layout
	$(MAKE) --no-print-directory views ECO_VIEWS_ONLY=1 GRADE_VIEWS_ONLY=1 SPARE_VIEWS_ONLY=1 METAL_VIEWS_ONLY=1

signoff-1.0: $(SIGNOFF_LAYOUTS)
	$(MAKE) check-floorplan check-whitebox
	$(MAKE) checks CHECKS_PLACED_DB=$(RESULTS)/6_final.odb CHECKS_DIR=build/checks/final
	$(MAKE) check-views
	signoff run signoff/pimd.toml $(SIGNOFF_FLAGS_1_0) --out build/signoff/pimd
	$(MAKE) report-paths SIGNOFF_OUT=build/signoff/pimd

signoff-1.1: $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory eco-views
	$(MAKE) eco-check-floorplan eco-checks eco-check-views check-abstract
	signoff run signoff/pimd_eco.toml $(SIGNOFF_FLAGS_1_1) --out build/signoff/pimd_eco
	$(MAKE) report-paths SIGNOFF_OUT=build/signoff/pimd_eco PATHS_DB=$(ECO_RESULTS)/6_final.odb \
	    PATHS_DIR=$(ECO_WORK)/reports/paths

signoff-2.0: $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory grade-views
	$(MAKE) grade-check-floorplan grade-checks grade-check-views grade-check-abstract grade-test
	signoff run signoff/pimd_153.toml $(SIGNOFF_FLAGS_2_0) --out build/signoff/pimd_153
	$(MAKE) grade-report-paths SIGNOFF_OUT=build/signoff/pimd_153

signoff-2.1: $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory spare-views
	$(MAKE) spare-slack spare-check-nets spare-check-except spare-check spare-check-floorplan spare-checks spare-check-views \
	    spare-check-abstract grade-test
	signoff run signoff/pimd_spare.toml $(SIGNOFF_FLAGS_2_1) --out build/signoff/pimd_spare
	$(MAKE) spare-report-paths SIGNOFF_OUT=build/signoff/pimd_spare

signoff-2.2: $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory metal-views
	$(MAKE) metal-checks metal-check-views metal-check-abstract metal-test
	signoff run signoff/pimd_metal.toml $(SIGNOFF_FLAGS_2_2) --out build/signoff/pimd_metal
	$(MAKE) metal-report-paths SIGNOFF_OUT=build/signoff/pimd_metal

# The idle comparison measures 2.2 and 2.3 with the same script on the
# parasitics and per-instance power of a power run of each. The proof against
# 2.2's RTL runs last, since it is still open (signoff/pending) and fails.
signoff-2.3: $(SIGNOFF_LAYOUTS)
	$(MAKE) --no-print-directory power-views
	$(MAKE) power-spare-slack power-spare-check-nets power-spare-check-except power-spare-check power-checks \
	    power-check-views power-check-abstract power-test power-four-state power-mutants
	signoff run signoff/pimd_power.toml $(SIGNOFF_FLAGS_2_3) --out build/signoff/pimd_power
	$(MAKE) power-idle-signoff
	$(MAKE) power-equivalence
