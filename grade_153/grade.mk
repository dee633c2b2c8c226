# Release 2.0: the 153.6 MHz grade, included by the Makefile
#
# The grade's RTL is release 1.1's (rtl/ with eco/rtl.patch) with the grade's
# own patch, grade_153/rtl.patch, applied to a copy in build/grade_153/src. The
# testbench is release 1.1's (tb/ with eco/tb.patch). The 1.0 and 1.1 sources
# stay as they are.

GRADE_BUILD := build/grade_153
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/rtl.patch eco/four_state.patch eco/tb.patch $(wildcard grade_153/rtl.patch)
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RTL))

.PHONY: grade-src grade-bench-signoff

# Patched copy of the RTL and the testbench
grade-src: $(GRADE_SRC)/.patched

$(GRADE_SRC)/.patched: $(RTL) $(wildcard tb/pimd_tb*.sv) tests/four_state/four_state_tb.sv $(wildcard tests/unit/*_guard_tb.sv) $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tests
	cp -r rtl tb $(GRADE_SRC)/
	cp -r tests/four_state tests/unit $(GRADE_SRC)/tests/
	set -e; for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch; done
	touch $@

# The locked bench on the grade's RTL, with clk_core at 6.510 ns
grade-bench-signoff: grade-src
	signoff run signoff/pimd_153.toml --only lock,design,bench --out $(CI_BUILD)/grade_signoff

# Synthesis of the grade's RTL, with 1.0's script and the grade's clk_core period
GRADE_NETLIST := $(GRADE_BUILD)/synth/pimd.v

.PHONY: grade-synth
grade-synth: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(GRADE_SRC)/.patched $(SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	PIMD_CORE_PERIOD=6.510 $(SYNTHESIZE) $(@D) $(GRADE_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }

# The grade's checks beside the locked bench: the lanes' clamp on the grade's lane, and
# the distances at the grade's velocity constant at both clk_core periods
GRADE_BENCH_RUNS := late_source velocity_held floor_low_half odd_lag_clamp

.PHONY: grade-test
grade-test: grade-src
	mkdir -p $(CI_BUILD)/grade
	$(SIMULATE) -f tests/unit/lane_clamp_grade.f --top lane_clamp_tb --seed 1 --timescale 1ns/1ps \
	    > $(CI_BUILD)/grade/lane_clamp.log 2>&1 || { tail -n 20 $(CI_BUILD)/grade/lane_clamp.log; exit 1; }
	tail -n 1 $(CI_BUILD)/grade/lane_clamp.log
	set -e; for period in 6.510 8.138; do for run in $(GRADE_BENCH_RUNS); do \
	    log=$(CI_BUILD)/grade/pimd_grade_tb_$${run}_$$period.log; \
	    $(SIMULATE) -f tb/pimd_grade_tb.f --top pimd_grade_tb --seed 1 --timescale 1ns/1ps \
	        +test=$$run +period_ns=$$period > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	    echo "$$run at $$period ns: $$(tail -n 1 $$log)"; \
	done; done

# ---------------------------------------------------------------------------
# Layout of the grade, in a flow folder of its own
# ---------------------------------------------------------------------------

GRADE_WORK := $(GRADE_BUILD)/flow
GRADE_RESULTS := $(GRADE_WORK)/results/ihp-sg13g2/pimd/base
GRADE_PINS := $(RESULTS)/3_2_place_iop.tcl
# A release laid out with the grade's flow may give settings of its own
# (GRADE_DESIGN_CONFIG, which includes the grade's) and hooks of its own
# placement (GRADE_PLACE_HOOKS).
GRADE_DESIGN_CONFIG ?= grade_153/config.mk
GRADE_DESIGN_JSON ?= grade_153/design.json
GRADE_PLACE_HOOKS ?=
GRADE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/$(GRADE_DESIGN_CONFIG) WORK_HOME=$(CURDIR)/$(GRADE_WORK) \
             PIMD_NETLIST=$(CURDIR)/$(GRADE_NETLIST) PIMD_PIN_PLACEMENT=$(CURDIR)/$(GRADE_PINS)
GRADE_CONFIG := $(sort $(GRADE_DESIGN_CONFIG) grade_153/config.mk flow/config.mk)

.PHONY: grade-floorplan grade-place grade-cts grade-global-route grade-route grade-final \
        grade-layout grade-report-place grade-report-timing grade-check-floorplan grade-early

$(GRADE_RESULTS)/1_synth.odb: $(GRADE_NETLIST) $(GRADE_CONFIG)
	$(GRADE_ORFS) do-yosys do-1_synth

grade-floorplan: $(GRADE_RESULTS)/2_floorplan.def

$(GRADE_RESULTS)/2_floorplan.odb: $(GRADE_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) $(SDC) $(GRADE_CONFIG)
	$(GRADE_ORFS) do-floorplan

# The pins come from 1.0's placement.
grade-place: $(GRADE_RESULTS)/2_floorplan.def $(GRADE_RESULTS)/3_place.def

$(GRADE_RESULTS)/3_place.odb: $(GRADE_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) grade_153/pins.tcl $(GRADE_PINS) \
        $(GRADE_PLACE_HOOKS)
	$(GRADE_ORFS) do-place

grade-cts: grade-place $(GRADE_RESULTS)/4_cts.def

$(GRADE_RESULTS)/4_cts.odb: $(GRADE_RESULTS)/3_place.odb $(CTS_SCRIPTS) flow/late_clocks.tcl $(SDC)
	$(GRADE_ORFS) do-cts

grade-global-route: grade-cts $(GRADE_RESULTS)/5_1_grt.def

$(GRADE_RESULTS)/5_1_grt.odb: $(GRADE_RESULTS)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS)
	$(GRADE_ORFS) do-5_1_grt

grade-route: grade-global-route $(GRADE_RESULTS)/5_route.def

$(GRADE_RESULTS)/5_2_route.odb: $(GRADE_RESULTS)/5_1_grt.odb
	$(GRADE_ORFS) do-5_2_route

$(GRADE_RESULTS)/5_route.odb: $(GRADE_RESULTS)/5_2_route.odb
	$(GRADE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(GRADE_RESULTS)/%.def: $(GRADE_RESULTS)/%.odb flow/write_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT) flow/write_def.tcl

# Placed timing at the slow corner, in the functional mode at 6.510 ns. Without
# the SRAM reads it must come within 5% of the period (0.326 ns).
grade-report-place: $(GRADE_RESULTS)/3_place.odb
	PIMD_CORE_PERIOD=6.510 PIMD_MODE=func PLACED_SLACK_FLOOR=-0.326 STAGE_DB=$< \
	    REPORT_DIR=$(GRADE_WORK)/reports $(LAYOUT) flow/report_place.tcl

# CI: the grade through placement, then its placed timing and the floorplan and
# scan-target check
.PHONY: grade-flow-ci
grade-flow-ci: grade-place grade-report-place grade-check-floorplan

# Timing of a stage from the clock tree on: make grade-report-timing STAGE=4_cts
grade-report-timing: $(GRADE_RESULTS)/$(STAGE).odb flow/report_timing.tcl flow/clock_report.tcl
	STAGE_DB=$< STAGE_SDC=$(GRADE_RESULTS)/$(STAGE).sdc PARASITICS=$(STAGE_PARASITICS) \
	    REPORT_DIR=$(GRADE_WORK)/reports $(LAYOUT) flow/report_timing.tcl

# The grade's netlist fills 56.8% of 1.0's core before repair (run H6), so its
# window lies a point either side of that, and repair may take it to 60%: H6
# routed with 4 tracks over on 4 edges at 58.2%.
grade-check-floorplan: $(GRADE_RESULTS)/3_place.def
	UTILIZATION_WINDOW="55.8 57.8 60.0" PLACED_DEF=$< LEF_FILES="$(LEFS)" \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

GRADE_TOML ?= signoff/pimd_153.toml
grade-early: $(GRADE_RESULTS)/3_place.def
	signoff run $(GRADE_TOML) --early $< --out $(GRADE_WORK)/early

# Endpoints under SLACK_MAX at the slow corner in the functional mode, by unit:
# make grade-endpoints STAGE=4_cts (placement estimates) or STAGE=6_final SPEF=...
SLACK_MAX ?= 0.3
grade-endpoints: $(GRADE_RESULTS)/$(STAGE).odb scripts/endpoint_slacks.tcl
	PIMD_CORE_PERIOD=6.510 PIMD_MODE=func STAGE_DB=$< SPEF=$(SPEF) PIMD_SDC=$(SDC) SLACK_MAX=$(SLACK_MAX) \
	    REPORT=$(GRADE_WORK)/reports/$(STAGE)_endpoints.tsv $(LAYOUT) scripts/endpoint_slacks.tcl > /dev/null
	awk -F'\t' '{print $$4 " -> " $$5}' $(GRADE_WORK)/reports/$(STAGE)_endpoints.tsv | sort | uniq -c | sort -rn

# The final stage writes its own DEF and netlist, ahead of extraction.
grade-final: $(GRADE_RESULTS)/6_final.odb

$(GRADE_RESULTS)/6_final.odb: $(GRADE_RESULTS)/5_route.odb
	$(GRADE_ORFS) do-final

# Closure ECO on the routed database
# Each RC corner is extracted from the routed DEF as the views are, and
# grade_153/closure.tcl repairs what lies under the margins. The result stands
# in a flow folder of its own as the fill stage, from which the flow's final
# report and GDS steps run.
CLOSURE_WORK := $(GRADE_BUILD)/closure
CLOSURE_RESULTS := $(CLOSURE_WORK)/results/ihp-sg13g2/pimd/base
CLOSURE_SETUP_MARGIN ?= 0.05
CLOSURE_HOLD_MARGIN ?= 0.02
CLOSURE_TRIM_MARGIN ?= 0.03
CLOSURE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/$(GRADE_DESIGN_CONFIG) WORK_HOME=$(CURDIR)/$(CLOSURE_WORK) \
               PIMD_NETLIST=$(CURDIR)/$(GRADE_NETLIST) PIMD_PIN_PLACEMENT=$(CURDIR)/$(GRADE_PINS)
CLOSURE_CAP_SCALE_slow := 1.12
CLOSURE_CAP_SCALE_fast := 0.88

.PHONY: grade-closure grade-closure-final
$(CLOSURE_WORK)/start/routed_slow.spef $(CLOSURE_WORK)/start/routed_fast.spef: \
        $(CLOSURE_WORK)/start/routed_%.spef: $(GRADE_RESULTS)/6_final.odb flow/extract_corner.tcl
	mkdir -p $(@D)
	KIT_LEFS="$(LEFS)" VIEWS_DEF=$(CURDIR)/$(GRADE_RESULTS)/6_final.def RCX_RULES=$(KIT_VIEWS)/rcx_patterns.rules \
	    CAP_SCALE=$(CLOSURE_CAP_SCALE_$*) SPEF=$@ $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	    flow/extract_corner.tcl > $(@D)/extract_$*.log 2>&1 || { tail -n 20 $(@D)/extract_$*.log; exit 1; }

grade-closure: $(CLOSURE_RESULTS)/6_1_fill.odb

# Capture delay cells that the fast corner alone does not need
$(CLOSURE_WORK)/start/capture_trim.list: $(GRADE_RESULTS)/6_final.odb $(CLOSURE_WORK)/start/routed_fast.spef \
        grade_153/capture_hold.tcl $(SDC)
	PIMD_MODE=func PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) CLOSURE_START_DB=$(GRADE_RESULTS)/6_final.odb \
	    CLOSURE_FAST_SPEF=$(CLOSURE_WORK)/start/routed_fast.spef CLOSURE_HOLD_MARGIN=$(CLOSURE_TRIM_MARGIN) \
	    CLOSURE_TRIM=$@ $(LAYOUT) grade_153/capture_hold.tcl > $(@D)/capture_hold.log 2>&1 \
	    || { tail -n 20 $(@D)/capture_hold.log; exit 1; }
	tail -n 1 $(@D)/capture_hold.log

$(CLOSURE_RESULTS)/6_1_fill.odb: $(GRADE_RESULTS)/6_final.odb $(CLOSURE_WORK)/start/routed_slow.spef \
        $(CLOSURE_WORK)/start/routed_fast.spef $(CLOSURE_WORK)/start/capture_trim.list \
        grade_153/closure.tcl $(SDC)
	mkdir -p $(@D) $(CLOSURE_WORK)/reports $(CLOSURE_WORK)/logs
	cp $(GRADE_RESULTS)/6_final.sdc $(CLOSURE_RESULTS)/6_1_fill.sdc
	cp $(GRADE_RESULTS)/6_final.sdc $(CLOSURE_RESULTS)/5_route.sdc
	PIMD_MODE=layout PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) CLOSURE_START_DB=$(GRADE_RESULTS)/6_final.odb \
	    CLOSURE_SLOW_SPEF=$(CLOSURE_WORK)/start/routed_slow.spef CLOSURE_FAST_SPEF=$(CLOSURE_WORK)/start/routed_fast.spef \
	    CLOSURE_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) CLOSURE_HOLD_MARGIN=$(CLOSURE_HOLD_MARGIN) \
	    CLOSURE_TRIM=$(CLOSURE_WORK)/start/capture_trim.list \
	    CLOSURE_FLOW_DIR=flow CLOSURE_OUT_DIR=$(CLOSURE_WORK)/reports CLOSURE_OUT_DB=$@ \
	    FILL_CELLS="$(FILL_CELLS)" \
	    $(LAYOUT) grade_153/closure.tcl > $(CLOSURE_WORK)/logs/closure.log 2>&1 \
	    || { tail -n 30 $(CLOSURE_WORK)/logs/closure.log; exit 1; }
	grep '^CLOSURE:' $(CLOSURE_WORK)/logs/closure.log

grade-closure-final: $(CLOSURE_RESULTS)/6_final.odb

$(CLOSURE_RESULTS)/6_final.odb: $(CLOSURE_RESULTS)/6_1_fill.odb
	$(CLOSURE_ORFS) do-6_final.sdc do-6_report

grade-layout: $(CLOSURE_RESULTS)/6_final.gds

$(CLOSURE_RESULTS)/6_final.gds: $(CLOSURE_RESULTS)/6_final.odb
	$(CLOSURE_ORFS) do-gds

# ---------------------------------------------------------------------------
# Own checks, views and picture of the grade
# ---------------------------------------------------------------------------

GRADE_CHECKS := build/checks/grade_153
GRADE_CHECK_SETTINGS = CHECKS_DIR=$(GRADE_CHECKS) CHECKS_PLACED_DB=$(CURDIR)/$(CLOSURE_RESULTS)/6_final.odb \
                       CHECKS_STITCH_REPORT=$(GRADE_WORK)/reports/ihp-sg13g2/pimd/base/scan_chains.txt \
                       CHECKS_SYNTH_NETLIST=$(GRADE_NETLIST) CHECKS_RTL="$(GRADE_RTL)" \
                       EQUIVALENCE_DIR=$(GRADE_CHECKS)/equivalence DESIGN_JSON=$(GRADE_DESIGN_JSON) \
                       FOUR_STATE_TB=$(CURDIR)/$(GRADE_SRC)/tests/four_state/four_state_tb.sv

.PHONY: grade-checks grade-views grade-check-views grade-check-abstract grade-image

# Four-state reset (RTL, synthesis, routed), scan shift, the candidate file's
# ports at 6.510 ns and equivalence of the routed netlist with the grade's RTL
grade-checks: grade-layout
	PIMD_CORE_PERIOD=6.510 DESIGN_JSON=$(GRADE_DESIGN_JSON) $(MAKE) --no-print-directory checks \
	    $(GRADE_CHECK_SETTINGS)

# Hand-off views of release 2.0, built by a second make of the views with the
# grade's folders and constraints
GRADE_VIEWS := build/views_2_0
GRADE_VIEWS_SETTINGS = VIEWS=$(GRADE_VIEWS) VIEWS_STAGE=$(CURDIR)/$(CLOSURE_RESULTS)/6_final ECO_VIEWS_ONLY=1 \
                       GRADE_VIEWS_ONLY=1

ifndef GRADE_VIEWS_ONLY
views: grade-views
endif

grade-views: grade-layout
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory views $(GRADE_VIEWS_SETTINGS)

grade-check-views: grade-views
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory check-views $(GRADE_VIEWS_SETTINGS)

# The 2.0 abstract has 1.0's size and pins, so the chip needs no change.
grade-check-abstract:
	python3 scripts/check_abstract.py $(VIEWS)/pimd.lef $(GRADE_VIEWS)/pimd.lef

# Picture of the 2.0 layout
grade-image: $(GRADE_WORK)/pimd.png

$(GRADE_WORK)/pimd.png: $(CLOSURE_RESULTS)/6_final.odb flow/image.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(CLOSURE_RESULTS)/6_final.def LEF_FILES="$(LEFS)" IMAGE=$@ \
	    $(KLAYOUT) -z -nc -rx -r flow/image.py

# Worst endpoints and port groups of the grade's routed block, on the
# parasitics of a sign-off run
.PHONY: grade-report-paths
grade-report-paths:
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory report-paths PATHS_DB=$(CLOSURE_RESULTS)/6_final.odb \
	    PATHS_DIR=$(GRADE_WORK)/reports/paths SIGNOFF_OUT=$(SIGNOFF_OUT)
