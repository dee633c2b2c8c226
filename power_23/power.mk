# Release 2.3: the low-power respin of the 153.6 MHz grade, included by the Makefile

POWER_BUILD := build/power_23
POWER_SRC := $(POWER_BUILD)/src
POWER_RTL_PATCHES := power_23/id.patch power_23/rtl.patch power_23/gates_candidate.patch power_23/gates_peak.patch \
                     power_23/gates_lanes.patch power_23/gates_subtract.patch
POWER_PATCHES := $(METAL_PATCHES) $(wildcard $(POWER_RTL_PATCHES) eco/tb_2_3.patch eco/four_state_2_3.patch)
POWER_RTL := $(addprefix $(POWER_SRC)/,$(RTL))

.PHONY: power-src

# Patched copy of the RTL and the testbench: 2.2's sources with the ID
# revision and the clock gates
power-src: $(POWER_SRC)/.patched

$(POWER_SRC)/.patched: $(RTL) $(wildcard tb/pimd_tb*.sv tb/pimd_grade_tb.sv) tests/four_state/four_state_tb.sv $(wildcard tests/unit/*_guard_tb.sv) $(POWER_PATCHES)
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)/tests
	cp -r rtl tb $(POWER_SRC)/
	cp -r tests/four_state tests/unit $(POWER_SRC)/tests/
	set -e; for patch in $(POWER_PATCHES); do patch -s -p1 -d $(POWER_SRC) < $$patch; done
	touch $@

include power_23/tests.mk
include power_23/layout.mk
include power_23/spare.mk
include power_23/checks.mk
include power_23/views.mk
include power_23/power_report.mk
include power_23/image.mk
