# Release 1.1: the 1.1 sources laid out with 1.0's flow and pins, included by the Makefile
#
# The 1.0 sources stay as they are. 1.1's RTL and bench are the patches in
# eco/, applied to a copy of the sources in build/eco/src.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/reset_guard.patch eco/four_state.patch $(wildcard eco/tb.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-src

# Patched copy of the RTL and the testbench
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(RTL) $(wildcard tb/pimd_tb*.sv) tests/four_state/four_state_tb.sv $(wildcard tests/unit/*_guard_tb.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/four_state tests/unit $(ECO_SRC)/tests/
	set -e; for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@

# ---------------------------------------------------------------------------
# Layout of 1.1
# ---------------------------------------------------------------------------

# 1.0's flow on the 1.1 sources in a folder of its own, by a second make with
# 1.1's folder, sources and settings (eco/config.mk: 1.0's, with 1.0's placed
# pins, so the die, pins and abstract stay 1.0's).
ECO_WORK := $(ECO_BUILD)/layout
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/pimd/base
ECO_NETLIST := $(ECO_WORK)/synth/pimd.v
ECO_LAYOUT_SETTINGS = FLOW_BUILD=$(ECO_WORK) FLOW_RTL="$(ECO_RTL)" FLOW_DESIGN_CONFIG=eco/config.mk \
                      FLOW_PIN_PLACEMENT=$(CURDIR)/$(RESULTS)/3_2_place_iop.tcl

.PHONY: eco-synth eco-layout eco-flow-ci eco-early
eco-synth: eco-src
	$(MAKE) --no-print-directory synth $(ECO_LAYOUT_SETTINGS)

# The pins come from 1.0's placement.
eco-layout: eco-src $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory gds $(ECO_LAYOUT_SETTINGS)

# CI: 1.1 through placement with its placed timing and the floorplan check,
# and sign-off's early checks on the placed DEF
eco-flow-ci: eco-src $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory place report-place check-floorplan $(ECO_LAYOUT_SETTINGS)

eco-early: eco-src $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory $(ECO_RESULTS)/3_place.def $(ECO_LAYOUT_SETTINGS)
	signoff run signoff/pimd_eco.toml --early $(ECO_RESULTS)/3_place.def --out $(ECO_WORK)/early

# Own checks on the 1.1 layout
# The same checks as on 1.0, on 1.1's netlist, chains and patched RTL. The
# proof starts both designs from both resets, because the second flops of the
# reset-state synchronizers have no reset of their own.
ECO_CHECKS := build/checks/eco
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS) CHECKS_PLACED_DB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb \
                     CHECKS_STITCH_REPORT=$(ECO_WORK)/reports/ihp-sg13g2/pimd/base/scan_chains.txt \
                     CHECKS_SYNTH_NETLIST=$(ECO_NETLIST) CHECKS_RTL="$(ECO_RTL)" \
                     EQUIVALENCE_DIR=$(ECO_CHECKS)/equivalence DESIGN_JSON=eco/design.json \
                     FOUR_STATE_TB=$(CURDIR)/$(ECO_SRC)/tests/four_state/four_state_tb.sv \
                     EQUIVALENCE_RESET="presetn=0 rst_core_n=0"

.PHONY: eco-checks eco-check-floorplan
eco-checks: eco-layout
	DESIGN_JSON=eco/design.json $(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

eco-check-floorplan: eco-layout
	$(MAKE) --no-print-directory check-floorplan $(ECO_LAYOUT_SETTINGS)

# Hand-off views of release 1.1
# The same views as 1.0's, from 1.1's routed database, built by a second make
# of the views with 1.1's folders.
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

# Picture of the 1.1 layout
eco-image: eco-layout
	$(MAKE) --no-print-directory image $(ECO_LAYOUT_SETTINGS)
