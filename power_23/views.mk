# Hand-off views of release 2.3 and its spare map, included by power_23/layout.mk

# The views are 2.2's set, built by a second make of the views with the
# spared 2.3 layout and clk_core at 6.510 ns. The spare map comes with them,
# timed on their extractions, as 2.1's.
POWER_VIEWS := build/views_2_3
POWER_SPARE_MAP := $(POWER_VIEWS)/pimd_spare_map.tsv
POWER_VIEWS_SETTINGS = VIEWS=$(POWER_VIEWS) VIEWS_STAGE=$(CURDIR)/$(POWER_SPARE_RESULTS)/6_final ECO_VIEWS_ONLY=1 \
                       GRADE_VIEWS_ONLY=1 SPARE_VIEWS_ONLY=1 METAL_VIEWS_ONLY=1 POWER_VIEWS_ONLY=1

.PHONY: power-views power-spare-map power-check-views power-check-abstract

# Only the top-level make hooks 2.3 into the views, as for the other releases.
ifeq ($(ECO_VIEWS_ONLY)$(GRADE_VIEWS_ONLY)$(SPARE_VIEWS_ONLY)$(METAL_VIEWS_ONLY)$(POWER_VIEWS_ONLY),)
views: power-views
endif

power-views: power-spare-layout
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory views $(POWER_SPARE_MAP) $(POWER_VIEWS_SETTINGS)

power-spare-map: power-spare-layout
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory $(POWER_SPARE_MAP) $(POWER_VIEWS_SETTINGS)

power-check-views: power-views
	PIMD_CORE_PERIOD=6.510 $(MAKE) --no-print-directory check-views $(POWER_VIEWS_SETTINGS)

# The 2.3 abstract has 1.0's size and pins, so the chip needs no change.
power-check-abstract:
	python3 scripts/check_abstract.py $(VIEWS)/pimd.lef $(POWER_VIEWS)/pimd.lef

# Spare map, one session a corner on the views' own extraction
# These rules are made only by the second make, where VIEWS is 2.3's folder.
$(POWER_VIEWS)/spare_map/%.tsv: $(VIEWS_DB) $(POWER_VIEWS)/pimd_%.spef spare/spare_map.tcl scripts/units.tcl $(SDC)
	mkdir -p $(@D) $(POWER_VIEWS)/logs
	PIMD_MODE=func PIMD_CORE_PERIOD=6.510 PIMD_SDC=$(SDC) SPARE_MAP_CORNER=$* SPARE_MAP_DB=$(VIEWS_DB) \
	    SPARE_MAP_SPEF=$(POWER_VIEWS)/pimd_$*.spef SPARE_MAP_TABLE=$@ SPARE_MAP_INVERTER_PAIRS=1 \
	    $(LAYOUT) spare/spare_map.tcl > $(POWER_VIEWS)/logs/spare_map_$*.log 2>&1 \
	    || { tail -n 20 $(POWER_VIEWS)/logs/spare_map_$*.log; exit 1; }
	grep '^SPARE MAP:' $(POWER_VIEWS)/logs/spare_map_$*.log

$(POWER_SPARE_MAP): $(POWER_VIEWS)/spare_map/slow.tsv $(POWER_VIEWS)/spare_map/fast.tsv spare/spare_map.py
	python3 spare/spare_map.py $(VIEWS_DB) $(POWER_VIEWS)/spare_map/slow.tsv $(POWER_VIEWS)/spare_map/fast.tsv $@
