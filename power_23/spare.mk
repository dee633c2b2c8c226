# Spare cell groups of release 2.3 on its closed routed layout, included by power_23/layout.mk

POWER_SPARE_BUILD := $(POWER_BUILD)/spare
POWER_SPARE_STAGE := $(POWER_SPARE_BUILD)/stage
POWER_SPARE_FIRST := $(POWER_SPARE_STAGE)/first
POWER_SPARE_WORK := $(POWER_SPARE_BUILD)/flow
POWER_SPARE_RESULTS := $(POWER_SPARE_WORK)/results/ihp-sg13g2/pimd/base
POWER_SPARE_SLACK := $(POWER_SPARE_BUILD)/slack
POWER_SPARE_START := $(POWER_CLOSURE_RESULTS)/6_final
POWER_SPARE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/power_23/config.mk WORK_HOME=$(CURDIR)/$(POWER_SPARE_WORK) \
                   PIMD_NETLIST=$(CURDIR)/$(POWER_NETLIST) PIMD_PIN_PLACEMENT=$(CURDIR)/$(GRADE_PINS)

# Groups placed, tied and routed in two rounds
# The plan is 2.1's: the same scripts, mix, pitch, reach, tie layers and
# keep-apart rule (spare/spare.mk), started from 2.3's closed database.
.PHONY: power-spare-place power-spare-route power-spare-layout

power-spare-place: $(POWER_SPARE_STAGE)/placed.odb

power-spare-route: $(POWER_SPARE_STAGE)/spliced.def

# The clock buffer of the mix is the master that drives most leaf nets. With
# the 2.3 gates that could be a clock gate, which is no buffer for a spare, so
# the stage stops unless it found a buffer.
$(POWER_SPARE_FIRST)/placed.odb: $(POWER_SPARE_START).odb spare/place_spares.tcl
	mkdir -p $(@D)
	SPARE_START_DB=$(POWER_SPARE_START).odb SPARE_RECORD_DIR=$(@D) SPARE_PLACED_DB=$@ SPARE_PLACED_DEF=$(@D)/placed.def \
	    SPARE_WIRE_COST_UM=$(SPARE_WIRE_COST_UM) SPARE_KEEP_APART= FILL_CELLS="$(FILL_CELLS)" SPARE_COVER_OUTSIDE_STRIP=1 \
	    SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) SPARE_DENSE_DISTANCE_UM=$(SPARE_DENSE_DISTANCE_UM) \
	    $(LAYOUT) spare/place_spares.tcl > $(@D)/place.log 2>&1 || { tail -n 20 $(@D)/place.log; exit 1; }
	grep '^SPARE:' $(@D)/place.log
	grep -q '^SPARE: scan flop sg13g2_sdfrbpq_1, clock leaf buffer sg13g2_buf_' $(@D)/place.log \
	    || { echo "spare groups: the leaf master is not 2.1's buffer"; rm -f $@; exit 1; }

$(POWER_SPARE_STAGE)/placed.odb: $(POWER_SPARE_START).odb spare/place_spares.tcl $(POWER_SPARE_FIRST)/keep_apart.txt
	SPARE_START_DB=$(POWER_SPARE_START).odb SPARE_RECORD_DIR=$(@D) SPARE_PLACED_DB=$@ SPARE_PLACED_DEF=$(@D)/placed.def \
	    SPARE_WIRE_COST_UM=$(SPARE_WIRE_COST_UM) SPARE_KEEP_APART=$(POWER_SPARE_FIRST)/keep_apart.txt \
	    SPARE_KEEP_MARGIN_UM=$(SPARE_KEEP_MARGIN_UM) FILL_CELLS="$(FILL_CELLS)" SPARE_COVER_OUTSIDE_STRIP=1 \
	    SPARE_DISTANCE_UM=$(SPARE_DISTANCE_UM) SPARE_DENSE_DISTANCE_UM=$(SPARE_DENSE_DISTANCE_UM) \
	    $(LAYOUT) spare/place_spares.tcl > $(@D)/place.log 2>&1 || { tail -n 20 $(@D)/place.log; exit 1; }
	grep '^SPARE:' $(@D)/place.log

$(POWER_SPARE_STAGE)/ties.def $(POWER_SPARE_FIRST)/ties.def: %/ties.def: %/placed.odb spare/route_ties.tcl flow/fastroute.tcl
	KIT_LEFS="$(LEFS)" SPARE_PLACED_DEF=$(@D)/placed.def SPARE_FLOW_DIR=flow SPARE_ROUTE_DIR=$(@D) \
	    SPARE_TIE_LAYERS=$(SPARE_TIE_LAYERS) SPARE_TIES_DEF=$@ \
	    $(LAYOUT) spare/route_ties.tcl > $(@D)/route.log 2>&1 || { tail -n 20 $(@D)/route.log; exit 1; }
	grep '^SPARE:' $(@D)/route.log

$(POWER_SPARE_STAGE)/spliced.def $(POWER_SPARE_FIRST)/spliced.def: %/spliced.def: %/ties.def spare/splice_ties.py
	python3 spare/splice_ties.py $(@D)/placed.def $< $@ '$(SPARE_TIE_NETS)'

# Endpoints of the first round that lost more than the bound, and the 2.3
# nets on their paths that its tie wires slowed
$(POWER_SPARE_FIRST)/endpoints.txt: $(foreach layout,start first,$(foreach corner,slow fast,\
        $(POWER_SPARE_SLACK)/$(layout)_func_$(corner).tsv)) spare/slack_changes.py
	python3 spare/slack_changes.py --list $@ $(SPARE_ROUND_BOUND) $(SPARE_SLACK_LIMIT) \
	    $(foreach corner,slow fast,func_$(corner) $(POWER_SPARE_SLACK)/start_func_$(corner).tsv \
	        $(POWER_SPARE_SLACK)/first_func_$(corner).tsv) > $(@D)/slack_changes.txt || true
	grep -E '^[a-z]+_[a-z]+: ' $(@D)/slack_changes.txt
	test -f $@

$(POWER_SPARE_FIRST)/path_nets.tsv: $(POWER_SPARE_FIRST)/endpoints.txt spare/path_nets.tcl
	PIMD_MODE=func PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) SLACK_CORNER=slow KIT_LEFS="$(LEFS)" \
	    SLACK_DEF=$(POWER_SPARE_FIRST)/spliced.def SLACK_SPEF=$(POWER_SPARE_SLACK)/first_slow.spef PATH_ENDPOINTS=$< \
	    PATH_NETS=$@ $(OPENROAD) -exit -no_splash spare/path_nets.tcl > $(@D)/path_nets.log 2>&1 \
	    || { tail -n 20 $(@D)/path_nets.log; exit 1; }

$(POWER_SPARE_FIRST)/keep_apart.txt: $(POWER_SPARE_FIRST)/path_nets.tsv spare/keep_apart.py
	python3 spare/keep_apart.py $< $(POWER_SPARE_SLACK)/start_slow.spef $(POWER_SPARE_SLACK)/first_slow.spef \
	    $(SPARE_KEEP_GROWTH_FF) $@

# The spliced layout as the flow's fill stage, then its final report and GDS
$(POWER_SPARE_RESULTS)/6_1_fill.odb: $(POWER_SPARE_STAGE)/spliced.def spare/load_def.tcl
	mkdir -p $(@D) $(POWER_SPARE_WORK)/reports $(POWER_SPARE_WORK)/logs
	cp $(POWER_SPARE_START).sdc $(POWER_SPARE_RESULTS)/6_1_fill.sdc
	cp $(POWER_SPARE_START).sdc $(POWER_SPARE_RESULTS)/5_route.sdc
	KIT_LEFS="$(LEFS)" LOAD_DEF=$< LOAD_DB=$@ $(LAYOUT) spare/load_def.tcl > $(POWER_SPARE_WORK)/logs/load_def.log 2>&1 \
	    || { tail -n 20 $(POWER_SPARE_WORK)/logs/load_def.log; exit 1; }

$(POWER_SPARE_RESULTS)/6_final.odb: $(POWER_SPARE_RESULTS)/6_1_fill.odb
	$(POWER_SPARE_ORFS) do-6_final.sdc do-6_report

power-spare-layout: $(POWER_SPARE_RESULTS)/6_final.gds

$(POWER_SPARE_RESULTS)/6_final.gds: $(POWER_SPARE_RESULTS)/6_final.odb
	$(POWER_SPARE_ORFS) do-gds

# ---------------------------------------------------------------------------
# Slack of the spared layout against the closed one
# ---------------------------------------------------------------------------

# Each layout (start: 2.3 closed; first: the first round; spare: 2.3 with its
# groups) is extracted at each RC corner and timed one corner and one mode to
# a session. No endpoint may lose more than 10 ps.
POWER_SPARE_SLACK_TABLES := $(foreach layout,start spare,$(foreach mode,func shift,$(foreach corner,slow fast,\
                            $(POWER_SPARE_SLACK)/$(layout)_$(mode)_$(corner).tsv)))
power_spare_def = $(if $(filter start,$(1)),$(POWER_SPARE_START).def,$(if $(filter first,$(1)),$(POWER_SPARE_FIRST)/spliced.def,$(POWER_SPARE_RESULTS)/6_final.def))
power_spare_file = $(if $(filter start,$(1)),$(POWER_SPARE_START).odb,$(if $(filter first,$(1)),$(POWER_SPARE_FIRST)/spliced.def,$(POWER_SPARE_RESULTS)/6_final.odb))

# Parasitics and tables of one layout at one corner: $(1) layout, $(2) corner
define power_spare_slack_rule
$(POWER_SPARE_SLACK)/$(1)_$(2).spef: $(call power_spare_file,$(1)) flow/extract_corner.tcl
	mkdir -p $$(@D)
	KIT_LEFS="$(LEFS)" VIEWS_DEF=$(CURDIR)/$(call power_spare_def,$(1)) RCX_RULES=$(KIT_VIEWS)/rcx_patterns.rules \
	    CAP_SCALE=$(CLOSURE_CAP_SCALE_$(2)) SPEF=$$@ $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	    flow/extract_corner.tcl > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }

$(POWER_SPARE_SLACK)/$(1)_%_$(2).tsv: $(POWER_SPARE_SLACK)/$(1)_$(2).spef spare/slack_table.tcl $(SDC)
	PIMD_MODE=$$* PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) SLACK_CORNER=$(2) \
	    KIT_LEFS="$(LEFS)" SLACK_DEF=$(call power_spare_def,$(1)) SLACK_SPEF=$$< SLACK_TABLE=$$@ \
	    $(OPENROAD) -exit -no_splash spare/slack_table.tcl > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(foreach layout,start first spare,$(foreach corner,slow fast,$(eval $(call power_spare_slack_rule,$(layout),$(corner)))))

.PHONY: power-spare-slack
power-spare-slack: $(POWER_SPARE_SLACK_TABLES) spare/slack_changes.py
	python3 spare/slack_changes.py $(SPARE_SLACK_LIMIT) \
	    $(foreach mode,func shift,$(foreach corner,slow fast,\
	        $(mode)_$(corner) $(POWER_SPARE_SLACK)/start_$(mode)_$(corner).tsv $(POWER_SPARE_SLACK)/spare_$(mode)_$(corner).tsv)) \
	    > $(POWER_SPARE_BUILD)/slack_changes.txt; status=$$?; grep -E '^[a-z]+_[a-z]+: |^SLACK' $(POWER_SPARE_BUILD)/slack_changes.txt; \
	    exit $$status

# ---------------------------------------------------------------------------
# Own checks of the spare groups
# ---------------------------------------------------------------------------

# The closed layout's nets keep their wiring word for word.
POWER_SPARE_NETS_DEF ?= $(POWER_SPARE_RESULTS)/6_final.def

.PHONY: power-spare-check-nets power-spare-check-except power-spare-check power-spare-check-floorplan \
        power-spare-fault-def
power-spare-check-nets: $(POWER_SPARE_RESULTS)/6_final.odb spare/compare_nets.py
	python3 spare/compare_nets.py $(POWER_SPARE_START).def $(POWER_SPARE_NETS_DEF) '$(SPARE_TIE_NETS)'

# Exceptions
# Sign-off has no frozen start for 2.3, which is laid out anew, so this check
# holds the spared layout to the closed one as 2.1's frozen check does: every
# closed cell but fill keeps its master, place and orientation, and every cell
# added beside fill matches a group of the stage's record.
POWER_SPARE_EXCEPT_DEF ?= $(POWER_SPARE_RESULTS)/6_final.def
power-spare-check-except: $(POWER_SPARE_RESULTS)/6_final.odb $(POWER_SPARE_STAGE)/placed.odb
	python3 -c 'import fnmatch, re, sys; \
	    fill = set(sys.argv[4].split()); \
	    read = lambda path: {m[0]: m[1:] for m in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", \
	        open(path).read().split("END COMPONENTS")[0], re.M) if m[1] not in fill}; \
	    start, spared = read(sys.argv[1]), read(sys.argv[2]); \
	    groups = open(sys.argv[3]).read().split(); \
	    changed = sorted(name for name in start if spared.get(name) != start[name]); \
	    added = sorted(name for name in spared if name not in start); \
	    strays = [name for name in added if not any(fnmatch.fnmatchcase(name, group) for group in groups)]; \
	    empty = [group for group in groups if not any(fnmatch.fnmatchcase(name, group) for name in added)]; \
	    print(f"{len(start)} closed cells, {len(changed)} moved, resized or removed; {len(added)} added in {len(groups)} groups"); \
	    misses = [f"{name} is moved, resized or removed" for name in changed[:5]] + \
	        [f"{name} is added outside the record" for name in strays[:5]] + [f"group {group} of the record adds no cell" for group in empty[:5]]; \
	    sys.exit("EXCEPTIONS FAIL: " + "; ".join(misses) if misses else 0)' \
	    $(POWER_SPARE_START).def $(POWER_SPARE_EXCEPT_DEF) $(POWER_SPARE_STAGE)/frozen_except.txt "$(FILL_CELLS)"
	@echo "the spared layout adds only the record's groups"

# Groups against the plan: the mix, the reach from every standard cell, the
# capture strip, the ties and the open outputs. The count is 2.3's own: on
# its closed layout the plan gives 16 groups at 100 um and 47 at 200 um, which
# leave nothing to cover, 63 groups and 1,197 cells (2.1 and 2.2: 63 groups).
POWER_SPARE_GROUPS ?= 63
POWER_SPARE_CHECK_DEF ?= $(POWER_SPARE_RESULTS)/6_final.def

power-spare-check: $(POWER_SPARE_RESULTS)/6_final.odb scripts/check_spares.tcl
	SPARE_GROUPS="$(POWER_SPARE_GROUPS)" SPARE_DISTANCE_UM="$(SPARE_DISTANCE_UM)" \
	    SPARE_DENSE_DISTANCE_UM="$(SPARE_DENSE_DISTANCE_UM)" SPARE_DENSE_UNITS="$(SPARE_DENSE_UNITS)" \
	    SPARE_STRIP="$(SPARE_STRIP)" LAYOUT_DEF=$(POWER_SPARE_CHECK_DEF) LEF_FILES="$(LEFS)" \
	    $(OPENROAD) -exit -no_splash scripts/check_spares.tcl

# Floorplan and scan on the spared layout, from its DEF without signal wires
# and fill. Before repair the window is power-check-floorplan's. With repair
# the routed 2.3 layout holds 91 gated subtrees, its hold repair and the
# groups' 0.6 points, 60.39% in all, where the 60% of the placement check
# would leave room for a tree that is not built yet. Here the tree is built
# and routed clean, so the bound is 61%.
power-spare-check-floorplan: $(POWER_SPARE_RESULTS)/6_placed.def
	UTILIZATION_WINDOW="55.9 57.9 61.0" PLACED_DEF=$< LEF_FILES="$(LEFS)" \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

$(POWER_SPARE_RESULTS)/6_placed.def: $(POWER_SPARE_RESULTS)/6_final.odb eco/write_placed_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT) eco/write_placed_def.tcl > $(POWER_SPARE_WORK)/logs/6_placed.log 2>&1 \
	    || { tail -n 20 $(POWER_SPARE_WORK)/logs/6_placed.log; exit 1; }

# Deliberate faults on a DEF of the spared layout
# The script edits the DEF where it stands, so this is run only in a throwaway
# copy of the project, as sign-off's fault runs do.
POWER_FAULT_DEF ?= $(POWER_SPARE_CHECK_DEF)
power-spare-fault-def:
	$(if $(FAULT_SCRIPT),,$(error FAULT_SCRIPT names the fault script))
	STAGE_DEF=$(POWER_FAULT_DEF) LEF_FILES="$(LEFS)" $(OPENROAD) -exit -no_splash $(FAULT_SCRIPT)
