# Layout flow settings of the 153.6 MHz grade: release 1.0's, with these changes

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../flow/config.mk

# Constraints at the grade's clk_core period
export PIMD_CORE_PERIOD = 6.510

# Pins
# The grade drops into 1.0's place in the chip, so its pins take 1.0's placed
# locations (PIMD_PIN_PLACEMENT, the pin placement that 1.0's flow wrote)
# instead of being placed again.
export PRE_IO_PLACEMENT_TCL = $(GRADE_DIR)/pins.tcl

# Clock tree
# At 6.510 ns the full-rate basis read misses by about 0.49 ns with 1.0's SRAM
# clock. The macro clocks come as early as the tree allows (the target is
# beyond reach, so each hangs on the root), and the SRAM read registers take
# their clock later, since their own fan-out has over 2 ns to give.
export SRAM_CLOCK_ADVANCE = 1.3
export READ_CLOCK_DELAY = 0.4
# The capture registers are only brought up to the mean clock arrival. A later
# clock gained nothing, because the hold repair against the capture bus's 0 ns
# minimum input delay then cost more at the slow corner than the offset gave.
export CAPTURE_CLOCK_DELAY = 0.0
# The macros' input hold is easier than in 1.0, with their clocks earlier, so
# the hold margin drops to 0.05 ns, which gives the capture inputs 0.08 ns.
export HOLD_SLACK_MARGIN = 0.05
