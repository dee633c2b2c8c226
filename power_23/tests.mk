# Bench runs of release 2.3, included by power_23/power.mk

POWER_TEST_DIR := $(CI_BUILD)/power
POWER_TEST_PERIODS ?= 6.510 8.138

.PHONY: power-test power-four-state power-duty power-mutants power-bench-signoff

# File lists of both benches, pointed at the 2.3 copy
$(POWER_TEST_DIR)/grade_tb.f: tb/pimd_grade_tb.f $(POWER_SRC)/.patched
	mkdir -p $(@D)
	sed 's#build/grade_153/src#$(POWER_SRC)#; s#^tb/#$(POWER_SRC)/tb/#' $< > $@

$(POWER_TEST_DIR)/pimd_tb.f: $(POWER_TEST_DIR)/grade_tb.f
	sed 's#pimd_grade_tb.sv#pimd_tb.sv#' $< > $@

# The 2.2 gap runs and the grade's runs at both clk_core periods
power-test: $(POWER_TEST_DIR)/grade_tb.f $(POWER_TEST_DIR)/pimd_tb.f
	set -e; for period in $(POWER_TEST_PERIODS); do \
	    for run in $(METAL_GAP_RUNS); do \
	        log=$(POWER_TEST_DIR)/pimd_tb_$${run}_$$period.log; \
	        $(SIMULATE) -f $(POWER_TEST_DIR)/pimd_tb.f --top pimd_tb --seed 1 --timescale 1ns/1ps \
	            +test=$$run +period_ns=$$period > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	        echo "$$run at $$period ns: $$(tail -n 1 $$log)"; \
	    done; \
	    for run in $(GRADE_BENCH_RUNS); do \
	        log=$(POWER_TEST_DIR)/pimd_grade_tb_$${run}_$$period.log; \
	        $(SIMULATE) -f $(POWER_TEST_DIR)/grade_tb.f --top pimd_grade_tb --seed 1 --timescale 1ns/1ps \
	            +test=$$run +period_ns=$$period > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	        echo "$$run at $$period ns: $$(tail -n 1 $$log)"; \
	    done; \
	done

# Four-state reset check of the 2.3 RTL
# power_23/design.json names build/power_23, so the check reads a copy pointed
# at POWER_SRC, which is the same file unless POWER_BUILD is set elsewhere.
POWER_FOUR_STATE := $(POWER_BUILD)/four_state

power-four-state: $(POWER_SRC)/.patched power_23/design.json scripts/four_state.sh
	mkdir -p $(POWER_FOUR_STATE)
	sed 's#build/power_23/src/#$(POWER_SRC)/#' power_23/design.json > $(POWER_FOUR_STATE)/design.json
	SIMULATE="$(SIMULATE)" DESIGN_JSON=$(POWER_FOUR_STATE)/design.json \
	    FOUR_STATE_TB=$(CURDIR)/$(POWER_SRC)/tests/four_state/four_state_tb.sv \
	    scripts/four_state.sh $(POWER_FOUR_STATE)/rtl

# Enable duty of every clock gate in the workload run
POWER_DUTY := $(POWER_BUILD)/duty

power-duty: $(POWER_TEST_DIR)/pimd_tb.f tests/power/gate_duty.sv scripts/gate_duty.py
	mkdir -p $(POWER_DUTY)
	$(SIMULATE) -f $(POWER_TEST_DIR)/pimd_tb.f tests/power/gate_duty.sv --top pimd_tb --seed 1 --timescale 1ns/1ps \
	    +test=workload +period_ns=6.510 > $(POWER_DUTY)/workload.log 2>&1 \
	    || { tail -n 20 $(POWER_DUTY)/workload.log; exit 1; }
	python3 scripts/gate_duty.py $(POWER_DUTY)/workload.log $(POWER_DUTY)/gates.tsv
	column -t $(POWER_DUTY)/gates.tsv

# Each enable mutant must fail its bench run on its own assertion
POWER_MUTANTS ?= power_23/enable_mutants.tsv

power-mutants: $(POWER_SRC)/.patched scripts/enable_mutants.py
	SIMULATE="$(SIMULATE)" python3 scripts/enable_mutants.py --jobs 2 $(POWER_MUTANTS) $(POWER_SRC) \
	    $(POWER_BUILD)/mutants

power-bench-signoff: power-src
	signoff run signoff/pimd_power.toml --only lock,design,bench --out $(CI_BUILD)/power_signoff
