# Release 2.2: the 2.2 sources laid out as release 2.1 was, included by the Makefile

METAL_BUILD := build/metal_22
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(GRADE_PATCHES) eco/rtl_2_2.patch eco/reset_guard.patch eco/comments_2_2.patch $(wildcard eco/tb_2_2.patch eco/four_state_2_2.patch)
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL))

.PHONY: metal-src metal-bench-signoff

# Patched copy of the sources: 2.0's patches, then 2.2's
metal-src: $(METAL_SRC)/.patched

$(METAL_SRC)/.patched: $(RTL) $(wildcard tb/pimd_tb*.sv tb/pimd_grade_tb.sv) tests/four_state/four_state_tb.sv $(wildcard tests/unit/*_guard_tb.sv) $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb $(METAL_SRC)/
	cp -r tests/four_state tests/unit $(METAL_SRC)/tests/
	set -e; for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SRC) < $$patch; done
	touch $@

metal-bench-signoff: metal-src
	signoff run signoff/pimd_metal.toml --only lock,design,bench --out $(CI_BUILD)/metal_signoff

# ---------------------------------------------------------------------------
# Layout of 2.2
# ---------------------------------------------------------------------------

# The grade's flow and closure on the 2.2 sources, then 2.1's spare stage on
# the closed layout, each in a folder of its own: a second make runs the
# grade's and the spare stage's rules with 2.2's folders and sources. The
# checks and views below are 2.1's, made the same way.
METAL_GROUPS := 63
# 2.1's groups had to leave every signed-off 2.0 endpoint within 10 ps. 2.2's
# closed layout has signed off nothing yet, so an endpoint may lose more where
# its setup and hold slack stay at 0.5 ns or above, far from any repair margin.
METAL_SLACK_FLOOR := 0.5
# As on 2.3, the placer pulled capture port registers far from their pins, so
# the capture strip spread to 294 um and the spare check found 1,741 cells up
# to 345.6 um from a group. The registers go back beside their pins after
# global placement (metal_22/config.mk), and the grid covers the cells outside
# the strip first.
METAL_SETTINGS = GRADE_BUILD=$(METAL_BUILD)/grade GRADE_PATCHES="$(METAL_PATCHES)" SPARE_SLACK_FLOOR=$(METAL_SLACK_FLOOR) \
                 GRADE_DESIGN_CONFIG=metal_22/config.mk GRADE_PLACE_HOOKS=power_23/capture_registers.tcl \
                 SPARE_COVER_OUTSIDE_STRIP=1 \
                 GRADE_CHECKS=build/checks/metal_22_grade GRADE_VIEWS=build/views_2_2_grade \
                 SPARE_BUILD=$(METAL_BUILD)/spare SPARE_CHECKS=build/checks/metal_22 SPARE_VIEWS=build/views_2_2 \
                 SPARE_GROUPS=$(METAL_GROUPS) SPARE_TOML=signoff/pimd_metal.toml GRADE_TOML=signoff/pimd_metal.toml \
                 SPARE_MAP_INVERTER_PAIRS=1 EQUIVALENCE_RESET="presetn=0 rst_core_n=0" GRADE_DESIGN_JSON=metal_22/design.json
METAL_NETLIST := $(METAL_BUILD)/grade/synth/pimd.v
METAL_RESULTS := $(METAL_BUILD)/spare/flow/results/ihp-sg13g2/pimd/base
METAL_VIEWS := build/views_2_2

.PHONY: metal-layout metal-views metal-check-views metal-check-abstract metal-checks metal-image metal-report-paths \
        metal-flow-ci metal-early

metal-layout: metal-src
	$(MAKE) --no-print-directory spare-layout $(METAL_SETTINGS)

# CI: 2.2 through placement with the grade's placed timing and floorplan
# check, and sign-off's early checks on the placed DEF
metal-flow-ci: metal-src
	$(MAKE) --no-print-directory grade-flow-ci $(METAL_SETTINGS)

metal-early: metal-src
	$(MAKE) --no-print-directory grade-early $(METAL_SETTINGS)

# Slack against the closed layout before the groups, the nets that the groups
# leave alone, the frozen exceptions, the groups against the plan, the
# floorplan and scan check, and the four-state, scan shift, candidate port
# and equivalence checks
metal-checks: metal-layout
	$(MAKE) --no-print-directory spare-slack spare-check-nets spare-check-except spare-check spare-check-floorplan \
	    spare-checks $(METAL_SETTINGS)

# Sign-off's fault runs on the built layout, which the fault's build edits
.PHONY: metal-fault-def metal-fault-check metal-fault-check-floorplan
metal-fault-def:
	$(MAKE) --no-print-directory spare-fault-def $(METAL_SETTINGS) FAULT_SCRIPT=$(FAULT_SCRIPT)

metal-fault-check:
	$(MAKE) --no-print-directory -o $(METAL_RESULTS)/6_final.odb spare-check $(METAL_SETTINGS)

metal-fault-check-floorplan:
	$(MAKE) --no-print-directory -o $(METAL_RESULTS)/6_final.odb -W eco/write_placed_def.tcl spare-check-floorplan \
	    $(METAL_SETTINGS)

# ---------------------------------------------------------------------------
# Hand-off views of release 2.2 and its spare map
# ---------------------------------------------------------------------------

ifeq ($(ECO_VIEWS_ONLY)$(GRADE_VIEWS_ONLY)$(SPARE_VIEWS_ONLY)$(METAL_VIEWS_ONLY),)
views: metal-views
endif

metal-views: metal-layout
	$(MAKE) --no-print-directory spare-views $(METAL_SETTINGS) METAL_VIEWS_ONLY=1

metal-check-views: metal-views
	$(MAKE) --no-print-directory spare-check-views $(METAL_SETTINGS) METAL_VIEWS_ONLY=1

# The 2.2 abstract has 1.0's size and pins, so the chip needs no change.
metal-check-abstract:
	python3 scripts/check_abstract.py $(VIEWS)/pimd.lef $(METAL_VIEWS)/pimd.lef

# Picture of the 2.2 layout with the spare groups marked
metal-image: metal-layout
	$(MAKE) --no-print-directory spare-image $(METAL_SETTINGS)

# Worst endpoints and port groups of 2.2, on the parasitics of a sign-off run
metal-report-paths:
	$(MAKE) --no-print-directory spare-report-paths $(METAL_SETTINGS) SIGNOFF_OUT=$(SIGNOFF_OUT)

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
