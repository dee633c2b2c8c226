# Layout flow settings of release 2.2: the grade's, with the capture port
# registers brought back beside their pins after global placement, as for 2.3

METAL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(METAL_DIR)/../grade_153/config.mk

# Global placement
export POST_GLOBAL_PLACE_TCL = $(METAL_DIR)/../power_23/capture_registers.tcl
