# Layout flow settings of release 1.1: release 1.0's, with 1.0's placed pins

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_DIR)/../flow/config.mk

# Pins
# 1.1 drops into 1.0's place in the chip, so its pins take 1.0's placed
# locations (PIMD_PIN_PLACEMENT) instead of being placed again.
export PRE_IO_PLACEMENT_TCL = $(ECO_DIR)/../grade_153/pins.tcl
