# Release 2.0: the 153.6 MHz grade, included by the Makefile
#
# The grade's RTL is release 1.1's (rtl/ with eco/rtl.patch) with the grade's
# own patch, grade_153/rtl.patch, applied to a copy in build/grade_153/src. The
# testbench is release 1.1's (tb/ with eco/tb.patch). The 1.0 and 1.1 sources
# stay as they are.

GRADE_BUILD := build/grade_153
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := eco/rtl.patch eco/four_state.patch eco/tb.patch $(wildcard grade_153/rtl.patch)
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RTL))

.PHONY: grade-src grade-bench-signoff

# Patched copy of the RTL and the testbench
grade-src: $(GRADE_SRC)/.patched

$(GRADE_SRC)/.patched: $(RTL) $(wildcard tb/*.sv) tests/four_state/four_state_tb.sv $(GRADE_PATCHES)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)/tests
	cp -r rtl tb $(GRADE_SRC)/
	cp -r tests/four_state $(GRADE_SRC)/tests/
	set -e; for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_SRC) < $$patch; done
	touch $@

# The locked bench on the grade's RTL, with clk_core at 6.510 ns
grade-bench-signoff: grade-src
	signoff run signoff/pimd_153.toml --only lock,design,bench --out $(CI_BUILD)/grade_signoff

# Synthesis of the grade's RTL, with 1.0's script and the grade's clk_core period
GRADE_NETLIST := $(GRADE_BUILD)/synth/pimd.v

.PHONY: grade-synth
grade-synth: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(GRADE_SRC)/.patched $(SDC) tools/synth.tcl tools/tools.mk
	mkdir -p $(@D)
	PIMD_CORE_PERIOD=6.510 $(SYNTHESIZE) $(@D) $(GRADE_RTL) > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }
