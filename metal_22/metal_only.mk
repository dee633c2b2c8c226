# Release 2.2 as first made: a metal-only change on release 2.1
#
# The Makefile no longer includes this file or metal_22/checks.mk. Release 2.2
# is laid out again from its sources (metal_22/metal.mk), because the reset
# guard's change needs new flops. These rules, the plan and stage scripts in
# metal_22/ and their fault scripts in tests/faults/ are kept as they ran at
# commit 63b4ff8, where the Makefile included them.

METAL_BUILD := build/metal_22
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(GRADE_PATCHES) eco/rtl_2_2.patch $(wildcard eco/tb_2_2.patch eco/four_state_2_2.patch)
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL))
METAL_START := $(SPARE_RESULTS)/6_final
METAL_PLAN := $(METAL_BUILD)/plan
METAL_STAGE := $(METAL_BUILD)/stage
METAL_WORK := $(METAL_BUILD)/flow
METAL_RESULTS := $(METAL_WORK)/results/ihp-sg13g2/pimd/base
METAL_SLACK := $(METAL_BUILD)/slack

.PHONY: metal-src metal-synth metal-bench-signoff

# Patched copy of the sources: 2.0's patches, then 2.2's
metal-src: $(METAL_SRC)/.patched

$(METAL_SRC)/.patched: $(RTL) $(wildcard tb/pimd_tb*.sv tb/pimd_grade_tb.sv) tests/four_state/four_state_tb.sv $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb $(METAL_SRC)/
	cp -r tests/four_state $(METAL_SRC)/tests/
	set -e; for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch; done
	touch $@

metal-bench-signoff: metal-src
	signoff run signoff/pimd_metal.toml --only lock,design,bench --out $(CI_BUILD)/metal_signoff

# Synthesis of the patched RTL with the grade's script and period. It is the
# reference that the gate change is proved against, not a layout input.
METAL_NETLIST := $(METAL_BUILD)/synth/pimd.v

metal-synth: $(METAL_NETLIST)

$(METAL_NETLIST): $(METAL_SRC)/.patched $(SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	PIMD_CORE_PERIOD=6.510 $(SYNTHESIZE) $(@D) $(METAL_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }

# Slack through candidate nets of the change on the 2.1 layout, one corner a
# session, on 2.1's own extraction: make metal-net-slack NETS=file
NETS ?= $(METAL_PLAN)/candidate_nets.txt
.PHONY: metal-net-slack
metal-net-slack: $(foreach corner,slow fast,$(SPARE_SLACK)/spare_$(corner).spef)
	set -e; for corner in slow fast; do \
	    PIMD_MODE=func PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) SLACK_CORNER=$$corner KIT_LEFS="$(LEFS)" \
	        SLACK_DEF=$(METAL_START).def SLACK_SPEF=$(SPARE_SLACK)/spare_$$corner.spef NET_SLACK_NETS=$(NETS) \
	        NET_SLACK_TABLE=$(basename $(NETS))_$$corner.tsv $(OPENROAD) -exit -no_splash metal_22/net_slack.tcl \
	        > $(basename $(NETS))_$$corner.log 2>&1 || { tail -n 20 $(basename $(NETS))_$$corner.log; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Gate change, planned on the 2.1 netlist and proved before any routing
# ---------------------------------------------------------------------------

# The plan reads 2.1's spare map, which only a make with 2.1's views settings
# builds, so the plan's files are made in such a make too.
METAL_MAP := $(SPARE_MAP)
METAL_PLAN_INPUTS := $(METAL_START).v $(METAL_START).def metal_22/plan_change.py metal_22/netlist_sim.py
ifeq ($(VIEWS),$(SPARE_VIEWS))
METAL_PLAN_INPUTS += $(METAL_MAP)
endif

.PHONY: metal-plan metal-prove-plan

metal-plan: spare-layout
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory $(METAL_PLAN)/pimd_planned.v $(SPARE_VIEWS_SETTINGS)

$(METAL_PLAN)/candidate_nets.txt: $(METAL_PLAN_INPUTS)
	python3 metal_22/plan_change.py candidates $(METAL_START).v $(METAL_START).def $(METAL_MAP) $(@D)

$(METAL_PLAN)/candidate_nets_slow.tsv: $(METAL_PLAN)/candidate_nets.txt metal_22/net_slack.tcl $(SDC)
	$(MAKE) --no-print-directory metal-net-slack NETS=$<

$(METAL_PLAN)/change.tsv: $(METAL_PLAN)/candidate_nets_slow.tsv
	python3 metal_22/plan_change.py plan $(METAL_START).v $(METAL_START).def $(METAL_MAP) $(@D)

$(METAL_PLAN)/pimd_planned.v: $(METAL_PLAN)/change.tsv metal_22/apply_netlist.py
	python3 metal_22/apply_netlist.py $(METAL_START).v $< $@

# The planned netlist against the patched RTL
metal-prove-plan: metal-plan metal-src
	$(MAKE) --no-print-directory check-equivalence EQUIVALENCE_NETLIST=$(METAL_PLAN)/pimd_planned.v \
	    EQUIVALENCE_DIR=$(METAL_PLAN)/equivalence DESIGN_JSON=metal_22/design.json

# ---------------------------------------------------------------------------
# The change on the routed 2.1 layout
# ---------------------------------------------------------------------------

# The change rewires 2.1's cells, spares included, and routes only the nets it
# touches, with every other 2.1 net held, in Metal2 to Metal5.
METAL_LAYERS ?= Metal2-Metal5
METAL_NDR_SPACING ?= *5
METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/grade_153/config.mk WORK_HOME=$(CURDIR)/$(METAL_WORK) \
             PIMD_NETLIST=$(CURDIR)/$(GRADE_NETLIST) PIMD_PIN_PLACEMENT=$(CURDIR)/$(GRADE_PINS)

.PHONY: metal-change metal-route metal-layout

metal-change: $(METAL_STAGE)/changed.def

$(METAL_STAGE)/changed.def: $(METAL_PLAN)/change.tsv metal_22/change.tcl
	mkdir -p $(@D)
	KIT_LEFS="$(LEFS)" METAL_START_DEF=$(METAL_START).def METAL_CHANGE=$< METAL_TOUCHED=$(@D)/touched_nets.txt \
	    METAL_ROUTED_NETS=$(@D)/changed_routed_nets.txt METAL_TRIM_PINS=$(@D)/trim_pins.tsv METAL_CHANGED_DEF=$@ \
	    $(LAYOUT) metal_22/change.tcl > $(@D)/change.log 2>&1 || { tail -n 20 $(@D)/change.log; exit 1; }
	grep '^METAL:' $(@D)/change.log
	sed 's/\\//g' $(@D)/touched_nets.txt | cmp - $(METAL_PLAN)/touched_nets.txt

metal-route: $(METAL_STAGE)/spliced.def

# Nets that only lose pins keep their wiring, trimmed of the branches to those
# pins (trimmed.def); the others are routed again. A trimmed net that the
# router finds in violation is routed whole in the next round.
$(METAL_STAGE)/routed.def: $(METAL_STAGE)/changed.def metal_22/trim_nets.py metal_22/route_change.tcl \
        flow/fastroute.tcl metal_22/metal.mk
	rm -f $(@D)/reroute.txt; touch $(@D)/reroute.txt
	set -e; for round in 1 2 3 4; do \
	    cp $(@D)/changed_routed_nets.txt $(@D)/routed_nets.txt; \
	    python3 metal_22/trim_nets.py $< $(@D)/trim_pins.tsv $(@D)/trimmed.def $(@D)/routed_nets.txt $(@D)/reroute.txt \
	        > $(@D)/trim.log; \
	    status=0; KIT_LEFS="$(LEFS)" METAL_CHANGED_DEF=$(@D)/trimmed.def METAL_TOUCHED=$(@D)/routed_nets.txt \
	        METAL_REROUTE=$(@D)/reroute.txt METAL_FLOW_DIR=flow METAL_ROUTE_DIR=$(@D) METAL_LAYERS=$(METAL_LAYERS) \
	        METAL_NDR_SPACING='$(METAL_NDR_SPACING)' METAL_ROUTED_DEF=$@ \
	        $(LAYOUT) metal_22/route_change.tcl > $(@D)/route.log 2>&1 || status=$$?; \
	    grep '^METAL:' $(@D)/trim.log $(@D)/route.log; \
	    if [ $$status -eq 0 ]; then exit 0; fi; \
	    if [ $$status -ne 3 ]; then tail -n 20 $(@D)/route.log; exit 1; fi; \
	done; echo "trimmed nets still in violation after four rounds"; exit 1

$(METAL_STAGE)/spliced.def: $(METAL_STAGE)/routed.def metal_22/splice_change.py spare/splice_ties.py
	python3 metal_22/splice_change.py $(@D)/trimmed.def $< $(@D)/routed_nets.txt $@

# The spliced layout as the flow's fill stage, then its final report and GDS
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_STAGE)/spliced.def spare/load_def.tcl
	mkdir -p $(@D) $(METAL_WORK)/reports $(METAL_WORK)/logs
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	KIT_LEFS="$(LEFS)" LOAD_DEF=$< LOAD_DB=$@ $(LAYOUT) spare/load_def.tcl > $(METAL_WORK)/logs/load_def.log 2>&1 \
	    || { tail -n 20 $(METAL_WORK)/logs/load_def.log; exit 1; }

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_ORFS) do-6_final.sdc do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	$(METAL_ORFS) do-gds

metal-layout: spare-layout
	$(MAKE) --no-print-directory metal-plan
	$(MAKE) --no-print-directory $(METAL_RESULTS)/6_final.gds

# ---------------------------------------------------------------------------
# Slack of the change's own paths and of the rest
# ---------------------------------------------------------------------------

# 2.2 is extracted and timed as 2.1 was (spare-slack), one corner and one mode
# to a session, against 2.1's tables. The own endpoints must meet at both
# corners in both modes, and every other endpoint stays within 10 ps of 2.1.
METAL_SLACK_LIMIT ?= 0.010
METAL_SLACK_TABLES := $(foreach mode,func shift,$(foreach corner,slow fast,$(METAL_SLACK)/metal_$(mode)_$(corner).tsv))

$(METAL_SLACK)/metal_%.spef: $(METAL_RESULTS)/6_final.odb flow/extract_corner.tcl
	mkdir -p $(@D)
	KIT_LEFS="$(LEFS)" VIEWS_DEF=$(CURDIR)/$(METAL_RESULTS)/6_final.def RCX_RULES=$(KIT_VIEWS)/rcx_patterns.rules \
	    CAP_SCALE=$(CLOSURE_CAP_SCALE_$*) SPEF=$@ $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	    flow/extract_corner.tcl > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }

define metal_slack_rule
$(METAL_SLACK)/metal_%_$(1).tsv: $(METAL_SLACK)/metal_$(1).spef spare/slack_table.tcl $(SDC)
	PIMD_MODE=$$* PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) SLACK_CORNER=$(1) \
	    KIT_LEFS="$(LEFS)" SLACK_DEF=$(METAL_RESULTS)/6_final.def SLACK_SPEF=$$< SLACK_TABLE=$$@ \
	    $(OPENROAD) -exit -no_splash spare/slack_table.tcl > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call metal_slack_rule,$(corner))))

$(METAL_SLACK)/own_endpoints.txt: $(METAL_RESULTS)/6_final.odb metal_22/own_endpoints.tcl $(SDC)
	mkdir -p $(@D)
	PIMD_MODE=func PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) KIT_LEFS="$(LEFS)" OWN_DEF=$(METAL_RESULTS)/6_final.def \
	    METAL_TOUCHED=$(METAL_STAGE)/touched_nets.txt OWN_ENDPOINTS=$@ \
	    $(OPENROAD) -exit -no_splash metal_22/own_endpoints.tcl > $(basename $@).log 2>&1 || { tail -n 20 $(basename $@).log; exit 1; }
	grep '^OWN:' $(basename $@).log

.PHONY: metal-slack
metal-slack: $(METAL_SLACK_TABLES) $(METAL_SLACK)/own_endpoints.txt metal_22/slack_split.py spare-slack
	python3 metal_22/slack_split.py $(METAL_SLACK_LIMIT) $(METAL_SLACK)/own_endpoints.txt \
	    $(foreach mode,func shift,$(foreach corner,slow fast,\
	        $(mode)_$(corner) $(SPARE_SLACK)/spare_$(mode)_$(corner).tsv $(METAL_SLACK)/metal_$(mode)_$(corner).tsv)) \
	    > $(METAL_BUILD)/slack_split.txt; status=$$?; grep -E '^[a-z]+_[a-z]+: |^SLACK' $(METAL_BUILD)/slack_split.txt; \
	    exit $$status

# ---------------------------------------------------------------------------
# Checks of the change
# ---------------------------------------------------------------------------

# Every 2.1 net that the change does not touch keeps its wiring word for word.
.PHONY: metal-check-nets metal-check-except
metal-check-nets: $(METAL_RESULTS)/6_final.odb spare/compare_nets.py
	python3 spare/compare_nets.py $(METAL_START).def $(METAL_RESULTS)/6_final.def \
	    "$$(python3 -c 'import re, sys; print("|".join(re.escape(line.strip().replace(chr(92), "")) for line in open(sys.argv[1]) if line.strip()))' \
	        $(METAL_STAGE)/touched_nets.txt)" --touched

# The frozen exceptions of signoff/pimd_metal.toml are the used spare cells
# that join the clock tree, from the stage's record.
METAL_TOML ?= signoff/pimd_metal.toml
metal-check-except: $(METAL_PLAN)/change.tsv
	python3 -c 'import sys, tomllib; listed = tomllib.load(open("$(METAL_TOML)", "rb"))["frozen"]["except"]; \
	    rows = [line.split("\t") for line in open("$(METAL_PLAN)/change.tsv") if not line.startswith(("#", "cell\t"))]; \
	    made = sorted({cell for cell, pin, net in rows if pin == "CLK"}); \
	    sys.exit(0 if sorted(listed) == made else "frozen exceptions in $(METAL_TOML) differ from the change: " \
	    + " ".join(sorted(set(listed) ^ set(made))))'
	@echo "frozen exceptions match the change's new clock sinks"

# ---------------------------------------------------------------------------
# Hand-off views of release 2.2 and the spare map of what is left
# ---------------------------------------------------------------------------

METAL_VIEWS := build/views_2_2
METAL_SPARE_MAP := $(METAL_VIEWS)/pimd_spare_map.tsv
METAL_VIEWS_SETTINGS = VIEWS=$(METAL_VIEWS) VIEWS_STAGE=$(CURDIR)/$(METAL_RESULTS)/6_final ECO_VIEWS_ONLY=1 \
                       GRADE_VIEWS_ONLY=1 SPARE_VIEWS_ONLY=1 METAL_VIEWS_ONLY=1

.PHONY: metal-views metal-check-views metal-check-abstract

ifeq ($(ECO_VIEWS_ONLY)$(GRADE_VIEWS_ONLY)$(SPARE_VIEWS_ONLY)$(METAL_VIEWS_ONLY),)
views: metal-views
endif

metal-views: metal-layout
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory views $(METAL_SPARE_MAP) $(METAL_VIEWS_SETTINGS)

metal-check-views: metal-views
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory check-views $(METAL_VIEWS_SETTINGS)

# The 2.2 abstract has 1.0's size and pins, so the chip needs no change.
metal-check-abstract:
	python3 scripts/check_abstract.py $(VIEWS)/pimd.lef $(METAL_VIEWS)/pimd.lef

# Spare map of what is left, one session a corner, made by the second make
$(METAL_VIEWS)/spare_map/%.tsv: $(VIEWS_DB) $(METAL_VIEWS)/pimd_%.spef spare/spare_map.tcl scripts/units.tcl $(SDC) \
        $(METAL_PLAN)/used_spares.tsv
	mkdir -p $(@D) $(METAL_VIEWS)/logs
	PIMD_MODE=func PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) SPARE_MAP_CORNER=$* SPARE_MAP_DB=$(VIEWS_DB) \
	    SPARE_MAP_SPEF=$(METAL_VIEWS)/pimd_$*.spef SPARE_MAP_TABLE=$@ SPARE_USED=$(METAL_PLAN)/used_spares.tsv \
	    $(LAYOUT) spare/spare_map.tcl > $(METAL_VIEWS)/logs/spare_map_$*.log 2>&1 \
	    || { tail -n 20 $(METAL_VIEWS)/logs/spare_map_$*.log; exit 1; }
	grep '^SPARE MAP:' $(METAL_VIEWS)/logs/spare_map_$*.log

$(METAL_SPARE_MAP): $(METAL_VIEWS)/spare_map/slow.tsv $(METAL_VIEWS)/spare_map/fast.tsv spare/spare_map.py
	python3 spare/spare_map.py $(VIEWS_DB) $(METAL_VIEWS)/spare_map/slow.tsv $(METAL_VIEWS)/spare_map/fast.tsv $@

# Picture of the 2.2 layout with the used spare cells and the new wiring marked
.PHONY: metal-image metal-report-paths
metal-image: $(METAL_WORK)/pimd.png

$(METAL_WORK)/pimd.png: $(METAL_RESULTS)/6_final.odb flow/image.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(METAL_RESULTS)/6_final.def LEF_FILES="$(LEFS)" IMAGE=$@ \
	    IMAGE_SPARE_GROUPS=1 IMAGE_USED_SPARES=$(METAL_PLAN)/used_spares.tsv IMAGE_NEW_NETS=$(METAL_STAGE)/routed_nets.txt \
	    $(KLAYOUT) -z -nc -rx -r flow/image.py

# Worst endpoints and port groups of 2.2, on the parasitics of a sign-off run
metal-report-paths:
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory report-paths PATHS_DB=$(METAL_RESULTS)/6_final.odb \
	    PATHS_DIR=$(METAL_WORK)/reports/paths SIGNOFF_OUT=$(SIGNOFF_OUT)

# ---------------------------------------------------------------------------
# The 2.2 bench's own runs
# ---------------------------------------------------------------------------

# The capture-gap runs and the grade's runs, on the patched RTL at both clk_core
# periods, with the file list of the grade's runs pointed at the 2.2 copy
METAL_GAP_RUNS := gap_none gap_first gap_middle gap_last gap_rerun gap_start gap_abort gap_resets
METAL_TEST_PERIODS ?= 6.510 8.138

.PHONY: metal-test
metal-test: metal-src
	mkdir -p $(CI_BUILD)/metal
	sed 's#build/grade_153/src#$(METAL_SRC)#; s#^tb/#$(METAL_SRC)/tb/#' tb/pimd_grade_tb.f > $(CI_BUILD)/metal/grade_tb.f
	sed 's#pimd_grade_tb.sv#pimd_tb.sv#' $(CI_BUILD)/metal/grade_tb.f > $(CI_BUILD)/metal/pimd_tb.f
	set -e; for period in $(METAL_TEST_PERIODS); do \
	    for run in $(METAL_GAP_RUNS); do \
	        log=$(CI_BUILD)/metal/pimd_tb_$${run}_$$period.log; \
	        $(SIMULATE) -f $(CI_BUILD)/metal/pimd_tb.f --top pimd_tb --seed 1 --timescale 1ns/1ps \
	            +test=$$run +period_ns=$$period > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	        echo "$$run at $$period ns: $$(tail -n 1 $$log)"; \
	    done; \
	    for run in $(GRADE_BENCH_RUNS); do \
	        log=$(CI_BUILD)/metal/pimd_grade_tb_$${run}_$$period.log; \
	        $(SIMULATE) -f $(CI_BUILD)/metal/grade_tb.f --top pimd_grade_tb --seed 1 --timescale 1ns/1ps \
	            +test=$$run +period_ns=$$period > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	        echo "$$run at $$period ns: $$(tail -n 1 $$log)"; \
	    done; \
	done

include metal_22/checks.mk
