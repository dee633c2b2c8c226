# Release 1.1 as first made: the functional ECO on the routed 1.0 database
#
# The Makefile no longer includes this file. Release 1.1 is laid out again
# from its sources with 1.0's flow and pins (eco/eco.mk). These rules and the
# ECO's scripts (eco/changed_registers.py, eco/cones.py, eco/eco.tcl) are kept
# as they ran at commit 63b4ff8, where the Makefile included them.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/four_state.patch $(wildcard eco/tb.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-src

# Patched copy of the RTL and the testbench
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(RTL) $(wildcard tb/pimd_tb*.sv) tests/four_state/four_state_tb.sv $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/four_state $(ECO_SRC)/tests/
	set -e; for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

# Synthesis of the patched RTL, with 1.0's script and constraints
ECO_NETLIST := $(ECO_BUILD)/synth/pimd.v

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/.patched $(SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# Registers that the change touches
# Both RTL versions are elaborated to generic gates without optimization, so
# that logic the change leaves alone comes out the same in both.
YOSYS ?= yosys
ECO_COMPARE := $(ECO_BUILD)/compare
ECO_LIBERTY := $(filter %.lib,$(SLOW_LIB_FILES))
ECO_ELABORATE = $(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) \
                read_slang --ignore-assertions -top pimd $(1); hierarchy -top pimd; proc; flatten; \
                memory_map; techmap; opt_expr; write_json $(2)

$(ECO_COMPARE)/release_1_0.json: $(RTL)
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/release_1_0.log -p '$(call ECO_ELABORATE,$(RTL),$@)'

$(ECO_COMPARE)/release_1_1.json: $(ECO_SRC)/.patched
	mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/release_1_1.log -p '$(call ECO_ELABORATE,$(ECO_RTL),$@)'

$(ECO_COMPARE)/changed.txt: $(ECO_COMPARE)/release_1_0.json $(ECO_COMPARE)/release_1_1.json eco/changed_registers.py
	python3 eco/changed_registers.py $(filter %.json,$^) --output $@

# The patch: changed registers' cones from the new netlist
ECO_PATCH := $(ECO_BUILD)/patch/patch.tcl
$(ECO_PATCH): $(NETLIST) $(ECO_NETLIST) $(ECO_COMPARE)/changed.txt $(RESULTS)/6_final.def eco/cones.py
	mkdir -p $(@D)
	python3 eco/cones.py $(NETLIST) $(ECO_NETLIST) $(ECO_COMPARE)/changed.txt \
	    --def $(RESULTS)/6_final.def --liberty $(ECO_LIBERTY) --patch $@ --report $(@D)/report.txt

# The ECO on the routed 1.0 database
# Its result stands in a flow folder of its own as the fill stage, from which
# the layout flow's final report and GDS steps run as for 1.0.
ECO_WORK := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/pimd/base
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_WORK) \
           PIMD_NETLIST=$(CURDIR)/$(ECO_NETLIST)

.PHONY: eco-patch eco-layout eco-final eco-gds
eco-patch: $(ECO_PATCH)

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_PATCH) eco/eco.tcl
	mkdir -p $(@D) $(ECO_WORK)/reports $(ECO_WORK)/logs
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_START_DB=$(RESULTS)/6_final.odb ECO_START_SDC=$(RESULTS)/6_final.sdc ECO_PATCH=$(ECO_PATCH) \
	    ECO_FLOW_DIR=flow ECO_OUT_DIR=$(ECO_WORK)/reports ECO_OUT_DB=$@ \
	    $(LAYOUT) eco/eco.tcl > $(ECO_WORK)/logs/eco.log 2>&1 || { tail -n 30 $(ECO_WORK)/logs/eco.log; exit 1; }
	grep '^ECO:' $(ECO_WORK)/logs/eco.log

eco-final: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_final.sdc do-6_report

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

eco-layout: eco-gds

# Own checks on the ECO database
# The same checks as on 1.0, on the ECO's netlist, chains and patched RTL.
ECO_CHECKS := build/checks/eco
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS) CHECKS_PLACED_DB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb \
                     CHECKS_STITCH_REPORT=$(ECO_WORK)/reports/scan_chains.txt \
                     CHECKS_SYNTH_NETLIST=$(ECO_NETLIST) CHECKS_RTL="$(ECO_RTL)" \
                     EQUIVALENCE_DIR=$(ECO_CHECKS)/equivalence DESIGN_JSON=eco/design.json \
                     FOUR_STATE_TB=$(CURDIR)/$(ECO_SRC)/tests/four_state/four_state_tb.sv

.PHONY: eco-checks eco-check-floorplan eco-check-except
eco-checks: eco-layout eco-check-except
	DESIGN_JSON=eco/design.json $(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

# The sign-off configuration's frozen exceptions are the ECO's own record.
eco-check-except: $(ECO_RESULTS)/6_1_fill.odb
	python3 -c 'import sys, tomllib; listed = tomllib.load(open("signoff/pimd_eco.toml", "rb"))["frozen"]["except"]; \
	    made = open("$(ECO_WORK)/reports/frozen_except.txt").read().split(); \
	    sys.exit(0 if listed == made else "frozen exceptions in signoff/pimd_eco.toml differ from the ECO record: " \
	    + " ".join(sorted(set(listed) ^ set(made))[:10]))'
	@echo "frozen exceptions match the ECO record"

# The floorplan check reads placement, so it gets the routed database's DEF
# without signal wires, as 1.0's check reads the placed stage.
eco-check-floorplan: $(ECO_RESULTS)/6_placed.def
	PLACED_DEF=$< LEF_FILES="$(LEFS)" $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

$(ECO_RESULTS)/6_placed.def: $(ECO_RESULTS)/6_final.odb eco/write_placed_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT) eco/write_placed_def.tcl > $(ECO_WORK)/logs/6_placed.log 2>&1 \
	    || { tail -n 20 $(ECO_WORK)/logs/6_placed.log; exit 1; }

# Hand-off views of release 1.1
# The same views as 1.0's, from the ECO's routed database, built by a second
# make of the views with the ECO's folders.
ECO_VIEWS := build/views_1_1
ECO_VIEWS_SETTINGS = VIEWS=$(ECO_VIEWS) VIEWS_STAGE=$(CURDIR)/$(ECO_RESULTS)/6_final ECO_VIEWS_ONLY=1 GRADE_VIEWS_ONLY=1

.PHONY: eco-views eco-check-views check-abstract eco-image
ifndef ECO_VIEWS_ONLY
views: eco-views
endif

eco-views: eco-layout
	$(MAKE) --no-print-directory views $(ECO_VIEWS_SETTINGS)

eco-check-views: eco-views
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS_SETTINGS)

# The 1.1 abstract has 1.0's size and pins, so the chip needs no change.
check-abstract:
	python3 scripts/check_abstract.py $(VIEWS)/pimd.lef $(ECO_VIEWS)/pimd.lef

# Picture of the 1.1 layout, with the ECO's new cells marked
eco-image: $(ECO_WORK)/pimd.png

$(ECO_WORK)/pimd.png: $(ECO_RESULTS)/6_final.odb flow/image.py
	sed -n '/^added:/,/^removed:/p' $(ECO_WORK)/reports/eco_cells.txt | awk 'NF == 2 {print $$1}' \
	    > $(ECO_WORK)/reports/eco_cell_names.txt
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LEF_FILES="$(LEFS)" IMAGE=$@ \
	    IMAGE_MARKED=$(ECO_WORK)/reports/eco_cell_names.txt $(KLAYOUT) -z -nc -rx -r flow/image.py
