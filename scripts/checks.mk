# Project checks on the RTL and on the layout flow's netlists and databases

ifndef SLOW_LIB_FILES
include flow/config.mk
endif

CHECKS_DIR := build/checks
CHECKS_STAGES := build/flow/results/ihp-sg13g2/pimd/base
CHECKS_PLACED_DB := $(CHECKS_STAGES)/3_place.odb
CHECKS_STITCH_REPORT := build/flow/reports/ihp-sg13g2/pimd/base/scan_chains.txt
CHECKS_SYNTH_NETLIST := build/flow/synth/pimd.v
CHECKS_PLACED_NETLIST := $(CHECKS_DIR)/netlist/pimd.v
CHECKS_RTL := $(sort $(wildcard rtl/*.sv))

EQUIVALENCE_NETLIST := $(CHECKS_PLACED_NETLIST)
include tools/equivalence.mk

.PHONY: checks checks-rtl checks-layout check-four-state check-four-state-synth \
        check-four-state-placed check-scan-shift check-candidate-ports check-whitebox

checks: checks-rtl checks-layout

checks-rtl: check-four-state

checks-layout: check-four-state-synth check-four-state-placed check-scan-shift \
               check-candidate-ports check-equivalence

# Placed netlist
$(CHECKS_PLACED_NETLIST): $(CHECKS_PLACED_DB) scripts/write_netlist.tcl
	mkdir -p $(@D)
	STAGE_DB=$< NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl

# Four-state reset check
check-four-state: $(CHECKS_RTL) tests/four_state/four_state_tb.sv
	SIMULATE="$(SIMULATE)" scripts/four_state.sh $(CHECKS_DIR)/four_state/rtl

check-four-state-synth: $(CHECKS_SYNTH_NETLIST) tests/four_state/four_state_tb.sv
	SIMULATE="$(SIMULATE)" scripts/four_state.sh $(CHECKS_DIR)/four_state/synth $<

check-four-state-placed: $(CHECKS_PLACED_NETLIST) tests/four_state/four_state_tb.sv
	SIMULATE="$(SIMULATE)" scripts/four_state.sh $(CHECKS_DIR)/four_state/placed $<

# White-box checks bound into the top-level testbench, on every bench run
check-whitebox: $(CHECKS_RTL) tests/whitebox/pimd_whitebox.sv tests/whitebox/pimd_whitebox.f
	SIMULATE="$(SIMULATE)" scripts/whitebox.sh $(CHECKS_DIR)/whitebox

# Scan shift through every chain
check-scan-shift: $(CHECKS_PLACED_NETLIST) tests/scan_shift/scan_shift_tb.sv
	SIMULATE="$(SIMULATE)" scripts/scan_shift.sh $(CHECKS_DIR)/scan_shift $< $(CHECKS_STITCH_REPORT)

# Candidate file ports at the slow corner
# CANDIDATE_SPEF names the parasitics of a routed database in CANDIDATE_DB.
CANDIDATE_DB ?= $(CHECKS_PLACED_DB)
CANDIDATE_SPEF ?=
check-candidate-ports: $(CANDIDATE_DB) scripts/candidate_ports.tcl
	STAGE_DB=$< SPEF=$(CANDIDATE_SPEF) REPORT=$(CHECKS_DIR)/candidate_ports/$(basename $(notdir $<)).rpt \
	    $(LAYOUT) scripts/candidate_ports.tcl

# Deliberate faults
# A script of tests/faults edits the placed database where it stands, so this
# is run only in a throwaway copy of the project, as sign-off's fault runs do.
.PHONY: fault-db
fault-db:
	$(if $(FAULT_SCRIPT),,$(error FAULT_SCRIPT names the fault script))
	STAGE_DB=$(CHECKS_PLACED_DB) $(LAYOUT) $(FAULT_SCRIPT)
