# Equivalence of the placed, scan-stitched netlist with the RTL, included by scripts/checks.mk

EQUIVALENCE_DIR ?= build/checks/equivalence
EQUIVALENCE_NETLIST ?= build/checks/netlist/pimd.v
EQUIVALENCE_CLOCK_GATES ?=

.PHONY: check-equivalence
check-equivalence: $(EQUIVALENCE_NETLIST) tools/equivalence.sh
	SYNTHESIS_TOOL=$(SYNTHESIS_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) EQUIVALENCE_THREADS=$(NUM_CORES) \
	    EQUIVALENCE_CLOCK_GATES=$(EQUIVALENCE_CLOCK_GATES) \
	    LIB_FILES="$(SLOW_LIB_FILES)" tools/equivalence.sh $(EQUIVALENCE_DIR) $<
