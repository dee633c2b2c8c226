# Power reports of releases 2.2 and 2.3: workload split, register banks and idle power

POWER_SPLIT_REPORTS := build/power_23/reports
POWER_SIGNOFF_2_2 ?= build/signoff/pimd_metal
POWER_RESULTS_2_2 ?= $(METAL_RESULTS)
POWER_SIGNOFF_2_3 ?= build/signoff/pimd_power
POWER_RESULTS_2_3 ?= $(POWER_SPARE_RESULTS)
POWER_CORE_PERIOD ?= 6.510
POWER_IDLE_CYCLES ?= 4096
POWER_IDLE_RATIO ?= 0.5

# Typical corner, as sign-off's power run reads it
POWER_TYPICAL_LIBS = $(KIT_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                     $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: power-reports power-idle-check

# One release: $(1) is its tag (2_2), $(2) its sign-off folder, $(3) its routed results.
# The targets always run, so that a stale report never stands for a new layout;
# the layout and sign-off outputs are read where they are and never rebuilt here.
define POWER_RELEASE
.PHONY: power-split-$(subst _,,$(1)) power-idle-$(subst _,,$(1))
power-reports: power-split-$(subst _,,$(1)) power-idle-$(subst _,,$(1))

power-split-$(subst _,,$(1)):
	python3 scripts/power_split.py --instances $(2)/power/instances.tsv --netlist $(3)/6_final.v \
	    --liberty $$(POWER_TYPICAL_LIBS) --report $(2)/report.json --activity $(2)/activity/activity.tcl \
	    --core-period-ns $$(POWER_CORE_PERIOD) --name "release $(subst _,.,$(1))" --out-dir $$(POWER_SPLIT_REPORTS)/$(1)

power-idle-$(subst _,,$(1)):
	SIMULATE="$$(SIMULATE)" OPENROAD="$$(OPENROAD)" LIB_FILES="$$(POWER_TYPICAL_LIBS)" LEF_FILES="$$(LEFS)" \
	PIMD_SDC=$$(SDC) CORE_PERIOD_NS=$$(POWER_CORE_PERIOD) IDLE_CYCLES=$$(POWER_IDLE_CYCLES) \
	    scripts/idle_power.sh "release $(subst _,.,$(1))" $(3)/6_final.v $(3)/6_final.def \
	    $(2)/parasitics/typ_1p20V_25C.spef $$(POWER_SPLIT_REPORTS)/$(1)/idle
endef

$(eval $(call POWER_RELEASE,2_2,$(POWER_SIGNOFF_2_2),$(POWER_RESULTS_2_2)))
$(eval $(call POWER_RELEASE,2_3,$(POWER_SIGNOFF_2_3),$(POWER_RESULTS_2_3)))

# Release 2.3 must idle at no more than half of 2.2's power
power-idle-check:
	python3 scripts/idle_compare.py $(POWER_SPLIT_REPORTS)/2_2/idle/idle_power.tsv \
	    $(POWER_SPLIT_REPORTS)/2_3/idle/idle_power.tsv --max-ratio $(POWER_IDLE_RATIO)

# Idle check of the release sign-off. 2.2 gets a power run of its own, so that
# 2.3's sign-off needs no earlier run of 2.2's.
POWER_BASELINE_2_2 := $(POWER_BUILD)/signoff_2_2_power

.PHONY: power-idle-signoff
power-idle-signoff:
	signoff run signoff/pimd_metal.toml --only power --out $(POWER_BASELINE_2_2)
	$(MAKE) --no-print-directory power-split-22 power-idle-22 POWER_SIGNOFF_2_2=$(POWER_BASELINE_2_2)
	$(MAKE) --no-print-directory power-split-23 power-idle-23
	$(MAKE) --no-print-directory power-idle-check
