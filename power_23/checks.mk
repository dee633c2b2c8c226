# Own checks of release 2.3, included by power_23/layout.mk

POWER_CHECKS := build/checks/power_23
POWER_REFERENCE := $(POWER_BUILD)/ref
POWER_REFERENCE_PATCHES := $(METAL_PATCHES) power_23/id.patch
POWER_CHECK_STAGE ?= $(POWER_SPARE_RESULTS)/6_final

.PHONY: power-reference power-equivalence-synth power-equivalence power-check-scan-shift power-checks

# Reference of the equivalence check
# 2.2's sources with the ID patch alone: the function that 2.3 must keep,
# without its clock gates.
power-reference: $(POWER_REFERENCE)/.patched

$(POWER_REFERENCE)/.patched: $(RTL) $(wildcard tb/pimd_tb*.sv tb/pimd_grade_tb.sv) tests/four_state/four_state_tb.sv $(wildcard tests/unit/*_guard_tb.sv) \
        $(POWER_REFERENCE_PATCHES)
	rm -rf $(POWER_REFERENCE)
	mkdir -p $(POWER_REFERENCE)/tests
	cp -r rtl tb $(POWER_REFERENCE)/
	cp -r tests/four_state tests/unit $(POWER_REFERENCE)/tests/
	set -e; for patch in $(POWER_REFERENCE_PATCHES); do patch -s -p1 -d $(POWER_REFERENCE) < $$patch; done
	touch $@

# Equivalence with 2.2's function
# Each library clock gate of the netlist is taken as its bank's enable, in
# the functional mode with scan held off.
POWER_EQUIVALENCE_SETTINGS = DESIGN_JSON=power_23/reference.json EQUIVALENCE_CLOCK_GATES=as_enables \
                             EQUIVALENCE_RESET="presetn=0 rst_core_n=0" EQUIVALENCE_RESET_CYCLES=8

power-equivalence-synth: $(POWER_NETLIST) $(POWER_REFERENCE)/.patched
	$(MAKE) --no-print-directory check-equivalence EQUIVALENCE_NETLIST=$(POWER_NETLIST) \
	    EQUIVALENCE_DIR=$(POWER_CHECKS)/equivalence_synth $(POWER_EQUIVALENCE_SETTINGS)

power-equivalence: $(POWER_CHECK_STAGE).odb $(POWER_REFERENCE)/.patched
	$(MAKE) --no-print-directory check-equivalence CHECKS_DIR=$(POWER_CHECKS) \
	    CHECKS_PLACED_DB=$(CURDIR)/$(POWER_CHECK_STAGE).odb EQUIVALENCE_DIR=$(POWER_CHECKS)/equivalence \
	    $(POWER_EQUIVALENCE_SETTINGS)

# Stitching report
# Traced from the routed netlist, balanced within two flops and held to the
# lengths that the flow's stitching reported. The spare flops stay off the
# chains with every input tied.
POWER_STITCH := $(POWER_CHECKS)/stitch/scan_chains.txt
POWER_FLOW_STITCH := $(POWER_WORK)/reports/ihp-sg13g2/pimd/base/scan_chains.txt

$(POWER_STITCH): $(POWER_CHECK_STAGE).odb scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py $(POWER_CHECK_STAGE).v --balance 2 --report $(POWER_FLOW_STITCH) \
	    --write-report $@ > $(@D)/stitch.log || { cat $(@D)/stitch.log; exit 1; }
	cat $@

# Four-state reset (synthesis and routed), scan shift and the candidate
# file's ports at 6.510 ns on the routed 2.3 netlist. The RTL's own
# four-state run is power-four-state.
POWER_CHECK_SETTINGS = CHECKS_DIR=$(POWER_CHECKS) CHECKS_PLACED_DB=$(CURDIR)/$(POWER_CHECK_STAGE).odb \
                       CHECKS_STITCH_REPORT=$(POWER_STITCH) CHECKS_SYNTH_NETLIST=$(POWER_NETLIST) \
                       CHECKS_RTL="$(POWER_RTL)" \
                       FOUR_STATE_TB=$(CURDIR)/$(POWER_SRC)/tests/four_state/four_state_tb.sv

power-check-scan-shift: $(POWER_CHECK_STAGE).odb $(POWER_STITCH)
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory check-scan-shift $(POWER_CHECK_SETTINGS)

power-checks: $(POWER_CHECK_STAGE).odb $(POWER_STITCH) $(POWER_SRC)/.patched
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory check-four-state-synth check-four-state-placed \
	    check-scan-shift check-candidate-ports $(POWER_CHECK_SETTINGS)
	$(MAKE) --no-print-directory power-spare-check-floorplan
