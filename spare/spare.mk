# Release 2.1: spare cell groups on the routed 2.0 grade, included by the Makefile

SPARE_BUILD := build/spare_21
SPARE_STAGE := $(SPARE_BUILD)/stage
SPARE_WORK := $(SPARE_BUILD)/flow
SPARE_SLACK := $(SPARE_BUILD)/slack
SPARE_SLACK_LIMIT ?= 0.010
SPARE_RESULTS := $(SPARE_WORK)/results/ihp-sg13g2/pimd/base
SPARE_START := $(CLOSURE_RESULTS)/6_final
SPARE_TIE_LAYERS ?= Metal2-Metal3
SPARE_WIRE_COST_UM ?= 1.0
SPARE_TIE_NETS := spare_g[0-9]+_(low|high)_[0-9]+
SPARE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/$(GRADE_DESIGN_CONFIG) WORK_HOME=$(CURDIR)/$(SPARE_WORK) \
             PIMD_NETLIST=$(CURDIR)/$(GRADE_NETLIST) PIMD_PIN_PLACEMENT=$(CURDIR)/$(GRADE_PINS)

# Groups placed, tied and routed, in two rounds
# Each round places the groups, ties their inputs and routes the tie nets
# with every 2.0 net held, and splices the tie wiring into the placed DEF.
# The first round is timed against 2.0. Its endpoints that lost more than
# SPARE_ROUND_BOUND are traced to the 2.0 nets on their worst paths whose
# capacitance grew by SPARE_KEEP_GROWTH_FF or more, and the second round
# keeps every spare cell SPARE_KEEP_MARGIN_UM away from those nets' wires.
# The second round's layout is release 2.1.
SPARE_FIRST := $(SPARE_STAGE)/first
# Reach of the groups (doc/plan.rst): one pitch, along x and y
# SPARE_COVER_OUTSIDE_STRIP=1 lets the grid cover cells outside the capture
# strip first, where a layout's capture logic reaches out of it.
SPARE_COVER_OUTSIDE_STRIP ?=
SPARE_DISTANCE_UM := 200
SPARE_DENSE_DISTANCE_UM := 100
SPARE_DENSE_UNITS := u_apb_regs.* u_core.u_sequencer.* u_core.u_peak_unit.*
SPARE_ROUND_BOUND ?= 0.007
SPARE_KEEP_GROWTH_FF ?= 0.2
SPARE_KEEP_MARGIN_UM ?= 5.0

.PHONY: spare-place spare-route spare-layout spare-slack spare-check-except

spare-place: $(SPARE_STAGE)/placed.odb

spare-route: $(SPARE_STAGE)/spliced.def

$(SPARE_FIRST)/placed.odb: $(SPARE_START).odb spare/place_spares.tcl
	mkdir -p $(@D)
	SPARE_START_DB=$(SPARE_START).odb SPARE_RECORD_DIR=$(@D) SPARE_PLACED_DB=$@ SPARE_PLACED_DEF=$(@D)/placed.def \
	    SPARE_WIRE_COST_UM=$(SPARE_WIRE_COST_UM) SPARE_KEEP_APART= FILL_CELLS="$(FILL_CELLS)" \
	    SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) SPARE_DENSE_DISTANCE_UM=$(SPARE_DENSE_DISTANCE_UM) \
	    SPARE_COVER_OUTSIDE_STRIP=$(SPARE_COVER_OUTSIDE_STRIP) \
	    $(LAYOUT) spare/place_spares.tcl > $(@D)/place.log 2>&1 || { tail -n 20 $(@D)/place.log; exit 1; }
	grep '^SPARE:' $(@D)/place.log

$(SPARE_STAGE)/placed.odb: $(SPARE_START).odb spare/place_spares.tcl $(SPARE_FIRST)/keep_apart.txt
	SPARE_START_DB=$(SPARE_START).odb SPARE_RECORD_DIR=$(@D) SPARE_PLACED_DB=$@ SPARE_PLACED_DEF=$(@D)/placed.def \
	    SPARE_WIRE_COST_UM=$(SPARE_WIRE_COST_UM) SPARE_KEEP_APART=$(SPARE_FIRST)/keep_apart.txt \
	    SPARE_KEEP_MARGIN_UM=$(SPARE_KEEP_MARGIN_UM) FILL_CELLS="$(FILL_CELLS)" \
	    SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) SPARE_DENSE_DISTANCE_UM=$(SPARE_DENSE_DISTANCE_UM) \
	    SPARE_COVER_OUTSIDE_STRIP=$(SPARE_COVER_OUTSIDE_STRIP) \
	    $(LAYOUT) spare/place_spares.tcl > $(@D)/place.log 2>&1 || { tail -n 20 $(@D)/place.log; exit 1; }
	grep '^SPARE:' $(@D)/place.log

$(SPARE_STAGE)/ties.def $(SPARE_FIRST)/ties.def: %/ties.def: %/placed.odb spare/route_ties.tcl flow/fastroute.tcl
	KIT_LEFS="$(LEFS)" SPARE_PLACED_DEF=$(@D)/placed.def SPARE_FLOW_DIR=flow SPARE_ROUTE_DIR=$(@D) \
	    SPARE_TIE_LAYERS=$(SPARE_TIE_LAYERS) SPARE_TIES_DEF=$@ \
	    $(LAYOUT) spare/route_ties.tcl > $(@D)/route.log 2>&1 || { tail -n 20 $(@D)/route.log; exit 1; }
	grep '^SPARE:' $(@D)/route.log

$(SPARE_STAGE)/spliced.def $(SPARE_FIRST)/spliced.def: %/spliced.def: %/ties.def spare/splice_ties.py
	python3 spare/splice_ties.py $(@D)/placed.def $< $@ '$(SPARE_TIE_NETS)'

# The first round's endpoints that lost more than the bound, and the nets on
# their paths that its tie wires slowed
$(SPARE_FIRST)/endpoints.txt: $(foreach layout,start first,$(foreach corner,slow fast,\
        $(SPARE_SLACK)/$(layout)_func_$(corner).tsv)) spare/slack_changes.py
	python3 spare/slack_changes.py --list $@ $(SPARE_ROUND_BOUND) $(SPARE_SLACK_LIMIT) \
	    $(foreach corner,slow fast,func_$(corner) $(SPARE_SLACK)/start_func_$(corner).tsv \
	        $(SPARE_SLACK)/first_func_$(corner).tsv) > $(@D)/slack_changes.txt || true
	grep -E '^[a-z]+_[a-z]+: ' $(@D)/slack_changes.txt
	test -f $@

$(SPARE_FIRST)/path_nets.tsv: $(SPARE_FIRST)/endpoints.txt spare/path_nets.tcl
	PIMD_MODE=func PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) SLACK_CORNER=slow KIT_LEFS="$(LEFS)" \
	    SLACK_DEF=$(SPARE_FIRST)/spliced.def SLACK_SPEF=$(SPARE_SLACK)/first_slow.spef PATH_ENDPOINTS=$< \
	    PATH_NETS=$@ $(OPENROAD) -exit -no_splash spare/path_nets.tcl > $(@D)/path_nets.log 2>&1 \
	    || { tail -n 20 $(@D)/path_nets.log; exit 1; }

$(SPARE_FIRST)/keep_apart.txt: $(SPARE_FIRST)/path_nets.tsv spare/keep_apart.py
	python3 spare/keep_apart.py $< $(SPARE_SLACK)/start_slow.spef $(SPARE_SLACK)/first_slow.spef \
	    $(SPARE_KEEP_GROWTH_FF) $@

# 2.0's nets keep their wiring word for word in the 2.1 DEF.
.PHONY: spare-check-nets
SPARE_NETS_DEF ?= $(SPARE_RESULTS)/6_final.def
spare-check-nets: $(SPARE_RESULTS)/6_final.odb spare/compare_nets.py
	python3 spare/compare_nets.py $(SPARE_START).def $(SPARE_NETS_DEF) '$(SPARE_TIE_NETS)'

# The frozen exceptions of the sign-off configuration are the stage's record.
SPARE_TOML ?= signoff/pimd_spare.toml
spare-check-except: $(SPARE_STAGE)/placed.odb
	python3 -c 'import sys, tomllib; listed = tomllib.load(open("$(SPARE_TOML)", "rb"))["frozen"]["except"]; \
	    made = open("$(SPARE_STAGE)/frozen_except.txt").read().split(); \
	    sys.exit(0 if listed == made else "frozen exceptions in $(SPARE_TOML) differ from the spare record: " \
	    + " ".join(sorted(set(listed) ^ set(made))[:10]))'
	@echo "frozen exceptions match the spare record"

# The spliced layout as the flow's fill stage, then its final report and GDS,
# as for the grade's closure
$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_STAGE)/spliced.def spare/load_def.tcl
	mkdir -p $(@D) $(SPARE_WORK)/reports $(SPARE_WORK)/logs
	cp $(CLOSURE_RESULTS)/6_final.sdc $(SPARE_RESULTS)/6_1_fill.sdc
	cp $(CLOSURE_RESULTS)/6_final.sdc $(SPARE_RESULTS)/5_route.sdc
	KIT_LEFS="$(LEFS)" LOAD_DEF=$< LOAD_DB=$@ $(LAYOUT) spare/load_def.tcl > $(SPARE_WORK)/logs/load_def.log 2>&1 \
	    || { tail -n 20 $(SPARE_WORK)/logs/load_def.log; exit 1; }

$(SPARE_RESULTS)/6_final.odb: $(SPARE_RESULTS)/6_1_fill.odb
	$(SPARE_ORFS) do-6_final.sdc do-6_report

spare-layout: $(SPARE_RESULTS)/6_final.gds

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.odb
	$(SPARE_ORFS) do-gds

# Endpoints whose slack changed
# Each layout (start: 2.0; first: the first routing round; spare: 2.1) is
# extracted at each RC corner as the grade's closure does, and timed one
# corner and one mode to a session. No endpoint may lose more than 10 ps.
SPARE_SLACK_TABLES := $(foreach layout,start spare,$(foreach mode,func shift,$(foreach corner,slow fast,\
                      $(SPARE_SLACK)/$(layout)_$(mode)_$(corner).tsv)))
spare_layout_def = $(if $(filter start,$(1)),$(SPARE_START).def,$(if $(filter first,$(1)),$(SPARE_FIRST)/spliced.def,$(SPARE_RESULTS)/6_final.def))
spare_layout_file = $(if $(filter start,$(1)),$(SPARE_START).odb,$(if $(filter first,$(1)),$(SPARE_FIRST)/spliced.def,$(SPARE_RESULTS)/6_final.odb))

# Parasitics and tables of one layout at one corner: $(1) layout, $(2) corner
define spare_slack_rule
$(SPARE_SLACK)/$(1)_$(2).spef: $(call spare_layout_file,$(1)) flow/extract_corner.tcl
	mkdir -p $$(@D)
	KIT_LEFS="$(LEFS)" VIEWS_DEF=$(CURDIR)/$(call spare_layout_def,$(1)) RCX_RULES=$(KIT_VIEWS)/rcx_patterns.rules \
	    CAP_SCALE=$(CLOSURE_CAP_SCALE_$(2)) SPEF=$$@ $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	    flow/extract_corner.tcl > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }

$(SPARE_SLACK)/$(1)_%_$(2).tsv: $(SPARE_SLACK)/$(1)_$(2).spef spare/slack_table.tcl $(SDC)
	PIMD_MODE=$$* PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) SLACK_CORNER=$(2) \
	    KIT_LEFS="$(LEFS)" SLACK_DEF=$(call spare_layout_def,$(1)) SLACK_SPEF=$$< SLACK_TABLE=$$@ \
	    $(OPENROAD) -exit -no_splash spare/slack_table.tcl > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(foreach layout,start first spare,$(foreach corner,slow fast,$(eval $(call spare_slack_rule,$(layout),$(corner)))))

# SPARE_SLACK_FLOOR, where set, lets an endpoint lose more than the limit if
# its slack stays at or above the floor.
SPARE_SLACK_FLOOR ?=
spare-slack: $(SPARE_SLACK_TABLES) spare/slack_changes.py
	python3 spare/slack_changes.py $(if $(SPARE_SLACK_FLOOR),--floor $(SPARE_SLACK_FLOOR)) $(SPARE_SLACK_LIMIT) \
	    $(foreach mode,func shift,$(foreach corner,slow fast,\
	        $(mode)_$(corner) $(SPARE_SLACK)/start_$(mode)_$(corner).tsv $(SPARE_SLACK)/spare_$(mode)_$(corner).tsv)) \
	    > $(SPARE_BUILD)/slack_changes.txt; status=$$?; grep -E '^[a-z]+_[a-z]+: |^SLACK' $(SPARE_BUILD)/slack_changes.txt; \
	    exit $$status

# ---------------------------------------------------------------------------
# Own checks of the spare groups
# ---------------------------------------------------------------------------

# Groups against the plan on the 2.1 layout: the mix in every group, the
# distance from every standard cell to the nearest full group (from the
# group's centroid), the capture strip, the ties and the open outputs. Cells
# in the dense tiles must lie within the smaller distance. The strip is found
# from the cap_* ports unless SPARE_STRIP gives it (x0 y0 x1 y1 in um).
SPARE_GROUPS := 63
SPARE_STRIP ?=
SPARE_CHECK_DEF ?= $(SPARE_RESULTS)/6_final.def

.PHONY: spare-check spare-check-floorplan spare-fault-def
spare-check: $(SPARE_RESULTS)/6_final.odb scripts/check_spares.tcl
	SPARE_GROUPS="$(SPARE_GROUPS)" SPARE_DISTANCE_UM="$(SPARE_DISTANCE_UM)" \
	    SPARE_DENSE_DISTANCE_UM="$(SPARE_DENSE_DISTANCE_UM)" SPARE_DENSE_UNITS="$(SPARE_DENSE_UNITS)" \
	    SPARE_STRIP="$(SPARE_STRIP)" LAYOUT_DEF=$(SPARE_CHECK_DEF) LEF_FILES="$(LEFS)" \
	    $(OPENROAD) -exit -no_splash scripts/check_spares.tcl

# The floorplan and scan check reads placement, so it gets the routed
# database's DEF without signal wires and fill, as 1.1's check does. The
# grade's window still holds, with the groups' 0.6 points of utilization.
spare-check-floorplan: $(SPARE_RESULTS)/6_placed.def
	UTILIZATION_WINDOW="55.8 57.8 60.0" PLACED_DEF=$< LEF_FILES="$(LEFS)" \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

$(SPARE_RESULTS)/6_placed.def: $(SPARE_RESULTS)/6_final.odb eco/write_placed_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT) eco/write_placed_def.tcl > $(SPARE_WORK)/logs/6_placed.log 2>&1 \
	    || { tail -n 20 $(SPARE_WORK)/logs/6_placed.log; exit 1; }

# Four-state reset (RTL, synthesis, routed), scan shift, the candidate file's
# ports at 6.510 ns and equivalence of the routed netlist with the grade's
# RTL, on the 2.1 layout
SPARE_CHECKS := build/checks/spare_21
.PHONY: spare-checks spare-report-paths
spare-checks: spare-layout
	PIMD_CORE_PERIOD=6.510 DESIGN_JSON=$(GRADE_DESIGN_JSON) $(MAKE) --no-print-directory checks \
	    $(GRADE_CHECK_SETTINGS) CHECKS_DIR=$(SPARE_CHECKS) EQUIVALENCE_DIR=$(SPARE_CHECKS)/equivalence \
	    CHECKS_PLACED_DB=$(CURDIR)/$(SPARE_RESULTS)/6_final.odb

# Worst endpoints and port groups of 2.1, on the parasitics of a sign-off run
spare-report-paths:
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory report-paths PATHS_DB=$(SPARE_RESULTS)/6_final.odb \
	    PATHS_DIR=$(SPARE_WORK)/reports/paths SIGNOFF_OUT=$(SIGNOFF_OUT)

# Deliberate faults on the 2.1 DEF
# The script edits the DEF where it stands, so this is run only in a throwaway
# copy of the project, as sign-off's fault runs do. Faults on the database go
# through fault-db with CHECKS_PLACED_DB set to 2.1's.
spare-fault-def:
	$(if $(FAULT_SCRIPT),,$(error FAULT_SCRIPT names the fault script))
	STAGE_DEF=$(SPARE_CHECK_DEF) LEF_FILES="$(LEFS)" $(OPENROAD) -exit -no_splash $(FAULT_SCRIPT)

# ---------------------------------------------------------------------------
# Hand-off views of release 2.1 and the spare map
# ---------------------------------------------------------------------------

# The views are 2.0's, built by a second make of the views with 2.1's folders
# and clk_core at 6.510 ns. The spare map comes with them, timed on their
# extractions.
SPARE_VIEWS := build/views_2_1
SPARE_MAP := $(SPARE_VIEWS)/pimd_spare_map.tsv
SPARE_VIEWS_SETTINGS = VIEWS=$(SPARE_VIEWS) VIEWS_STAGE=$(CURDIR)/$(SPARE_RESULTS)/6_final ECO_VIEWS_ONLY=1 \
                       GRADE_VIEWS_ONLY=1 SPARE_VIEWS_ONLY=1

.PHONY: spare-views spare-map spare-check-views spare-check-abstract

# Only the top-level make hooks 2.1 into the views. The second makes of the
# other releases' views and sign-off's make of 1.0's views set a guard of
# their own, and none of them may build 2.1.
ifeq ($(ECO_VIEWS_ONLY)$(GRADE_VIEWS_ONLY)$(SPARE_VIEWS_ONLY),)
views: spare-views
endif

spare-views: spare-layout
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory views $(SPARE_MAP) $(SPARE_VIEWS_SETTINGS)

spare-map: spare-layout
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory $(SPARE_MAP) $(SPARE_VIEWS_SETTINGS)

spare-check-views: spare-views
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory check-views $(SPARE_VIEWS_SETTINGS)

# The 2.1 abstract has 1.0's size and pins, so the chip needs no change.
spare-check-abstract:
	python3 scripts/check_abstract.py $(VIEWS)/pimd.lef $(SPARE_VIEWS)/pimd.lef

# Spare map, one session a corner on the views' own extraction
# These rules are made only by the second make, where VIEWS is 2.1's folder.
# SPARE_MAP_INVERTER_PAIRS=1 lets the map follow inverter pairs on the
# scan-enable tree, where a layout's repair started the tree with them.
SPARE_MAP_INVERTER_PAIRS ?=
$(SPARE_VIEWS)/spare_map/%.tsv: $(VIEWS_DB) $(SPARE_VIEWS)/pimd_%.spef spare/spare_map.tcl scripts/units.tcl $(SDC)
	mkdir -p $(@D) $(SPARE_VIEWS)/logs
	PIMD_MODE=func PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) SPARE_MAP_CORNER=$* SPARE_MAP_DB=$(VIEWS_DB) \
	    SPARE_MAP_SPEF=$(SPARE_VIEWS)/pimd_$*.spef SPARE_MAP_TABLE=$@ SPARE_MAP_INVERTER_PAIRS=$(SPARE_MAP_INVERTER_PAIRS) \
	    $(LAYOUT) spare/spare_map.tcl > $(SPARE_VIEWS)/logs/spare_map_$*.log 2>&1 \
	    || { tail -n 20 $(SPARE_VIEWS)/logs/spare_map_$*.log; exit 1; }
	grep '^SPARE MAP:' $(SPARE_VIEWS)/logs/spare_map_$*.log

$(SPARE_MAP): $(SPARE_VIEWS)/spare_map/slow.tsv $(SPARE_VIEWS)/spare_map/fast.tsv spare/spare_map.py
	python3 spare/spare_map.py $(VIEWS_DB) $(SPARE_VIEWS)/spare_map/slow.tsv $(SPARE_VIEWS)/spare_map/fast.tsv $@

# Picture of the 2.1 layout with the spare groups marked
.PHONY: spare-image
spare-image: $(SPARE_WORK)/pimd.png

$(SPARE_WORK)/pimd.png: $(SPARE_RESULTS)/6_final.odb flow/image.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SPARE_RESULTS)/6_final.def LEF_FILES="$(LEFS)" IMAGE=$@ \
	    IMAGE_SPARE_GROUPS=1 $(KLAYOUT) -z -nc -rx -r flow/image.py
