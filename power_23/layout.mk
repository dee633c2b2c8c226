# Release 2.3 layout: synthesis, the grade's flow stages, closure and GDS

# Synthesis of the 2.3 RTL at the grade's clk_core period
POWER_NETLIST := $(POWER_BUILD)/synth/pimd.v
POWER_GATES := $(POWER_BUILD)/synth/clock_gates.txt

.PHONY: power-synth
power-synth: $(POWER_NETLIST) $(POWER_GATES)

$(POWER_NETLIST): $(POWER_SRC)/.patched $(SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	PIMD_CORE_PERIOD=6.510 $(SYNTHESIZE) $(@D) $(POWER_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }

# Every clock gate of the RTL must come through synthesis under its own name.
# The RTL's gates are listed from a plain elaboration, with the kit's cells as
# black boxes.
YOSYS ?= yosys
$(POWER_GATES): $(POWER_NETLIST) $(POWER_SRC)/.patched
	$(YOSYS) -q -p "read_liberty -lib $(filter %_slow_1p08V_125C.lib,$(SLOW_LIB_FILES)); \
	    read_slang --top pimd --ignore-assertions $(POWER_RTL); hierarchy -top pimd; flatten; \
	    tee -q -o $(@D)/rtl_gates.raw select -list t:*lgcp*"
	sed -n 's|^pimd/||p' $(@D)/rtl_gates.raw | sort > $(@D)/rtl_gates.txt
	sed -n 's/^ *sg13g2_[a-z]*lgcp_[0-9]* \\\([^ ]*\) *(.*/\1/p' $(POWER_NETLIST) | sort > $(@D)/netlist_gates.txt
	@if ! test -s $(@D)/rtl_gates.txt; then echo "no clock gate found in the RTL"; exit 1; fi
	@if ! diff $(@D)/rtl_gates.txt $(@D)/netlist_gates.txt; then \
	    echo "clock gates: the netlist differs from the RTL (< RTL only, > netlist only)"; exit 1; fi
	cp $(@D)/netlist_gates.txt $@
	@echo "clock gates: $$(wc -l < $@) in the RTL, all kept by synthesis"

# ---------------------------------------------------------------------------
# Layout of 2.3, in a flow folder of its own
# ---------------------------------------------------------------------------

POWER_WORK := $(POWER_BUILD)/flow
POWER_RESULTS := $(POWER_WORK)/results/ihp-sg13g2/pimd/base
POWER_REPORTS := $(POWER_WORK)/reports
POWER_CONFIG := power_23/config.mk $(GRADE_CONFIG)
POWER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/power_23/config.mk WORK_HOME=$(CURDIR)/$(POWER_WORK) \
             PIMD_NETLIST=$(CURDIR)/$(POWER_NETLIST) PIMD_PIN_PLACEMENT=$(CURDIR)/$(GRADE_PINS)

.PHONY: power-floorplan power-place power-cts power-global-route power-route power-final \
        power-report-place power-report-timing power-endpoints power-check-floorplan \
        power-flow-ci power-early

$(POWER_RESULTS)/1_synth.odb: $(POWER_NETLIST) $(POWER_GATES) $(POWER_CONFIG)
	$(POWER_ORFS) do-yosys do-1_synth

# The scan swap and the clock gates' test enables
power-floorplan: $(POWER_RESULTS)/2_floorplan.def

$(POWER_RESULTS)/2_floorplan.odb: $(POWER_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) power_23/gate_test_enable.tcl \
        $(SDC) $(POWER_CONFIG)
	$(POWER_ORFS) do-floorplan
	grep '^Clock gates:' $(POWER_WORK)/logs/ihp-sg13g2/pimd/base/2_1_floorplan.log

# The pins come from 1.0's placement.
power-place: $(POWER_RESULTS)/2_floorplan.def $(POWER_RESULTS)/3_place.def

$(POWER_RESULTS)/3_place.odb: $(POWER_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) grade_153/pins.tcl $(GRADE_PINS) \
        power_23/capture_registers.tcl
	$(POWER_ORFS) do-place

power-cts: power-place $(POWER_RESULTS)/4_cts.def

$(POWER_RESULTS)/4_cts.odb: $(POWER_RESULTS)/3_place.odb $(CTS_SCRIPTS) flow/late_clocks.tcl $(SDC)
	$(POWER_ORFS) do-cts

power-global-route: power-cts $(POWER_RESULTS)/5_1_grt.def

$(POWER_RESULTS)/5_1_grt.odb: $(POWER_RESULTS)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS)
	$(POWER_ORFS) do-5_1_grt

power-route: power-global-route $(POWER_RESULTS)/5_route.def

$(POWER_RESULTS)/5_2_route.odb: $(POWER_RESULTS)/5_1_grt.odb
	$(POWER_ORFS) do-5_2_route

$(POWER_RESULTS)/5_route.odb: $(POWER_RESULTS)/5_2_route.odb
	$(POWER_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The final stage writes its own DEF and netlist, ahead of extraction.
power-final: $(POWER_RESULTS)/6_final.odb

$(POWER_RESULTS)/6_final.odb: $(POWER_RESULTS)/5_route.odb
	$(POWER_ORFS) do-final

$(POWER_RESULTS)/%.def: $(POWER_RESULTS)/%.odb flow/write_def.tcl
	STAGE_DB=$< STAGE_DEF=$@ $(LAYOUT) flow/write_def.tcl

# ---------------------------------------------------------------------------
# Closure ECO on the routed database, as the grade's
# ---------------------------------------------------------------------------

POWER_CLOSURE_WORK := $(POWER_BUILD)/closure
POWER_CLOSURE_RESULTS := $(POWER_CLOSURE_WORK)/results/ihp-sg13g2/pimd/base
POWER_CLOSURE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(CURDIR)/power_23/config.mk WORK_HOME=$(CURDIR)/$(POWER_CLOSURE_WORK) \
                     PIMD_NETLIST=$(CURDIR)/$(POWER_NETLIST) PIMD_PIN_PLACEMENT=$(CURDIR)/$(GRADE_PINS)

# Parasitics of a routed DEF at one RC corner, as the views and sign-off take them:
# $(call power_extract,DEF,CORNER)
power_extract = mkdir -p $(@D) && KIT_LEFS="$(LEFS)" VIEWS_DEF=$(CURDIR)/$(1) RCX_RULES=$(KIT_VIEWS)/rcx_patterns.rules \
    CAP_SCALE=$(CLOSURE_CAP_SCALE_$(2)) SPEF=$@ $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
    flow/extract_corner.tcl > $(@:.spef=.log) 2>&1 || { tail -n 20 $(@:.spef=.log); exit 1; }

$(POWER_CLOSURE_WORK)/start/routed_slow.spef $(POWER_CLOSURE_WORK)/start/routed_fast.spef: \
        $(POWER_CLOSURE_WORK)/start/routed_%.spef: $(POWER_RESULTS)/6_final.odb flow/extract_corner.tcl
	$(call power_extract,$(POWER_RESULTS)/6_final.def,$*)

.PHONY: power-closure power-closure-final power-layout
power-closure: $(POWER_CLOSURE_RESULTS)/6_1_fill.odb

$(POWER_CLOSURE_WORK)/start/capture_trim.list: $(POWER_RESULTS)/6_final.odb $(POWER_CLOSURE_WORK)/start/routed_fast.spef \
        grade_153/capture_hold.tcl $(SDC)
	PIMD_MODE=func PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) CLOSURE_START_DB=$(POWER_RESULTS)/6_final.odb \
	    CLOSURE_FAST_SPEF=$(POWER_CLOSURE_WORK)/start/routed_fast.spef CLOSURE_HOLD_MARGIN=$(CLOSURE_TRIM_MARGIN) \
	    CLOSURE_TRIM=$@ $(LAYOUT) grade_153/capture_hold.tcl > $(@D)/capture_hold.log 2>&1 \
	    || { tail -n 20 $(@D)/capture_hold.log; exit 1; }
	tail -n 1 $(@D)/capture_hold.log

$(POWER_CLOSURE_RESULTS)/6_1_fill.odb: $(POWER_RESULTS)/6_final.odb $(POWER_CLOSURE_WORK)/start/routed_slow.spef \
        $(POWER_CLOSURE_WORK)/start/routed_fast.spef $(POWER_CLOSURE_WORK)/start/capture_trim.list \
        grade_153/closure.tcl $(SDC)
	mkdir -p $(@D) $(POWER_CLOSURE_WORK)/reports $(POWER_CLOSURE_WORK)/logs
	cp $(POWER_RESULTS)/6_final.sdc $(POWER_CLOSURE_RESULTS)/6_1_fill.sdc
	cp $(POWER_RESULTS)/6_final.sdc $(POWER_CLOSURE_RESULTS)/5_route.sdc
	PIMD_MODE=layout PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) CLOSURE_START_DB=$(POWER_RESULTS)/6_final.odb \
	    CLOSURE_SLOW_SPEF=$(POWER_CLOSURE_WORK)/start/routed_slow.spef \
	    CLOSURE_FAST_SPEF=$(POWER_CLOSURE_WORK)/start/routed_fast.spef \
	    CLOSURE_SETUP_MARGIN=$(CLOSURE_SETUP_MARGIN) CLOSURE_HOLD_MARGIN=$(CLOSURE_HOLD_MARGIN) \
	    CLOSURE_TRIM=$(POWER_CLOSURE_WORK)/start/capture_trim.list \
	    CLOSURE_FLOW_DIR=flow CLOSURE_OUT_DIR=$(POWER_CLOSURE_WORK)/reports CLOSURE_OUT_DB=$@ \
	    FILL_CELLS="$(FILL_CELLS)" \
	    $(LAYOUT) grade_153/closure.tcl > $(POWER_CLOSURE_WORK)/logs/closure.log 2>&1 \
	    || { tail -n 30 $(POWER_CLOSURE_WORK)/logs/closure.log; exit 1; }
	grep '^CLOSURE:' $(POWER_CLOSURE_WORK)/logs/closure.log

power-closure-final: $(POWER_CLOSURE_RESULTS)/6_final.odb

$(POWER_CLOSURE_RESULTS)/6_final.odb: $(POWER_CLOSURE_RESULTS)/6_1_fill.odb
	$(POWER_CLOSURE_ORFS) do-6_final.sdc do-6_report

power-layout: $(POWER_CLOSURE_RESULTS)/6_final.gds

$(POWER_CLOSURE_RESULTS)/6_final.gds: $(POWER_CLOSURE_RESULTS)/6_final.odb
	$(POWER_CLOSURE_ORFS) do-gds

# ---------------------------------------------------------------------------
# Reports and checks
# ---------------------------------------------------------------------------

# Placed timing at the slow corner, in the functional mode at 6.510 ns, held to
# the grade's floor of 5% of the period without the SRAM reads
power-report-place: $(POWER_RESULTS)/3_place.odb
	PIMD_CORE_PERIOD=6.510 PIMD_MODE=func PLACED_SLACK_FLOOR=-0.326 STAGE_DB=$< \
	    REPORT_DIR=$(POWER_REPORTS) $(LAYOUT) flow/report_place.tcl

# The first 2.3 placement with its 49 clock gates filled 56.94% of 1.0's core
# before repair and 58.28% with it (the grade: 56.79% and 58.21%). The window is
# a point either side of the first, 55.9% to 57.9%, and the grade's 60% for the
# second, which leaves the tree and repair about 1.7 points.
power-check-floorplan: $(POWER_RESULTS)/3_place.def
	UTILIZATION_WINDOW="55.9 57.9 60.0" PLACED_DEF=$< LEF_FILES="$(LEFS)" \
	    $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# CI: synthesis through placement, its placed timing and the floorplan and scan check
power-flow-ci: power-place power-report-place power-check-floorplan

power-early: $(POWER_RESULTS)/3_place.def
	signoff run signoff/pimd_power.toml --early $< --out $(POWER_WORK)/early

# Timing of a stage from the tree on: make power-report-timing STAGE=4_cts,
# 5_1_grt, 6_final or closure (the closure's result). The flow's own view
# (layout mode, both corners in one session) comes first. Then setup at the
# slow corner and hold at the fast one in the func and shift modes, one corner
# a session as sign-off times them, on estimates before routing and on each
# corner's extraction after it, and last the clock gates' subtrees.
POWER_TIMING_DB = $(if $(filter closure,$(STAGE)),$(POWER_CLOSURE_RESULTS)/6_final.odb,$(POWER_RESULTS)/$(STAGE).odb)
POWER_TIMING_ESTIMATE = $(if $(filter 4_cts,$(STAGE)),placement,$(if $(filter 5_1_grt,$(STAGE)),global_routing))
POWER_TIMING_SPEF_FILE = $(if $(filter closure,$(STAGE)),$(POWER_CLOSURE_WORK)/end/closed,$(POWER_WORK)/spef/$(STAGE))
POWER_TIMING_SPEF = $(if $(POWER_TIMING_ESTIMATE),,$(POWER_TIMING_SPEF_FILE)_$(1).spef)
POWER_TIMING_SETTINGS = PIMD_CORE_PERIOD=6.510 STAGE_DB=$< PIMD_SDC=$(SDC) ESTIMATE=$(POWER_TIMING_ESTIMATE) \
                        SLOW_SPEF=$(call POWER_TIMING_SPEF,slow) FAST_SPEF=$(call POWER_TIMING_SPEF,fast)

$(POWER_WORK)/spef/%_slow.spef: $(POWER_RESULTS)/%.odb flow/extract_corner.tcl
	$(call power_extract,$(POWER_RESULTS)/$*.def,slow)

$(POWER_WORK)/spef/%_fast.spef: $(POWER_RESULTS)/%.odb flow/extract_corner.tcl
	$(call power_extract,$(POWER_RESULTS)/$*.def,fast)

$(POWER_CLOSURE_WORK)/end/closed_%.spef: $(POWER_CLOSURE_RESULTS)/6_final.odb flow/extract_corner.tcl
	$(call power_extract,$(POWER_CLOSURE_RESULTS)/6_final.def,$*)

power-report-timing: $(POWER_TIMING_DB) $(call POWER_TIMING_SPEF,slow) $(call POWER_TIMING_SPEF,fast) \
        flow/report_timing.tcl flow/clock_report.tcl power_23/mode_timing.tcl power_23/gate_tree.tcl
	mkdir -p $(POWER_REPORTS)/$(STAGE)
	STAGE_DB=$< STAGE_SDC=$(<:.odb=.sdc) PARASITICS=$(or $(POWER_TIMING_ESTIMATE),extraction) \
	    REPORT_DIR=$(POWER_REPORTS)/$(STAGE) $(LAYOUT) flow/report_timing.tcl > $(POWER_REPORTS)/$(STAGE)/flow.log 2>&1 \
	    || { tail -n 20 $(POWER_REPORTS)/$(STAGE)/flow.log; exit 1; }
	cat $(POWER_REPORTS)/$(STAGE)/$(notdir $(<:.odb=))_timing.txt
	set -e; for mode in func shift; do for corner in slow fast; do \
	    $(POWER_TIMING_SETTINGS) PIMD_MODE=$$mode CORNER=$$corner \
	        REPORT=$(POWER_REPORTS)/$(STAGE)/$${mode}_$${corner}.txt \
	        $(LAYOUT) power_23/mode_timing.tcl > $(POWER_REPORTS)/$(STAGE)/$${mode}_$${corner}.log 2>&1 \
	        || { tail -n 20 $(POWER_REPORTS)/$(STAGE)/$${mode}_$${corner}.log; exit 1; }; \
	    head -n 1 $(POWER_REPORTS)/$(STAGE)/$${mode}_$${corner}.txt; \
	done; done
	$(POWER_TIMING_SETTINGS) PIMD_MODE=func REPORT=$(POWER_REPORTS)/$(STAGE)/clock_gates.txt \
	    $(LAYOUT) power_23/gate_tree.tcl > $(POWER_REPORTS)/$(STAGE)/clock_gates.log 2>&1 \
	    || { tail -n 20 $(POWER_REPORTS)/$(STAGE)/clock_gates.log; exit 1; }
	cat $(POWER_REPORTS)/$(STAGE)/clock_gates.txt

# Endpoints under SLACK_MAX at the slow corner in the functional mode, by unit:
# make power-endpoints STAGE=4_cts (placement estimates) or STAGE=6_final SPEF=...
power-endpoints: $(POWER_RESULTS)/$(STAGE).odb scripts/endpoint_slacks.tcl
	PIMD_CORE_PERIOD=6.510 PIMD_MODE=func STAGE_DB=$< SPEF=$(SPEF) PIMD_SDC=$(SDC) SLACK_MAX=$(SLACK_MAX) \
	    REPORT=$(POWER_REPORTS)/$(STAGE)_endpoints.tsv $(LAYOUT) scripts/endpoint_slacks.tcl > /dev/null
	awk -F'\t' '{print $$4 " -> " $$5}' $(POWER_REPORTS)/$(STAGE)_endpoints.tsv | sort | uniq -c | sort -rn
