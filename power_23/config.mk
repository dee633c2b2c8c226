# Layout flow settings of release 2.3: the grade's, with these changes

POWER_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(POWER_DIR)/../grade_153/config.mk

# Floorplan
# The hook takes one script, so the clock gates' test enable step sources the
# scan swap itself before it runs.
export POST_FLOORPLAN_TCL = $(POWER_DIR)/gate_test_enable.tcl

# Global placement
export POST_GLOBAL_PLACE_TCL = $(POWER_DIR)/capture_registers.tcl
