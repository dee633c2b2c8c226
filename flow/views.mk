# Hand-off views of the routed block, included by the Makefile

VIEWS ?= build/views
VIEWS_STAGE ?= $(RESULTS)/6_final

# The stage is named by its absolute path, which no rule of the layout flow
# matches, so make takes the routed files as they stand and never reruns the
# flow to refresh them.
VIEWS_DB := $(abspath $(VIEWS_STAGE).odb)
VIEWS_GDS := $(abspath $(VIEWS_STAGE).gds)
VIEWS_DEF := $(abspath $(VIEWS_STAGE).def)

VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift
VIEWS_FILES := $(VIEWS)/pimd.gds $(VIEWS)/pimd.lef $(VIEWS)/pimd.v \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/pimd_$(corner).spef $(VIEWS)/pimd_$(corner).lib) \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS)/pimd_$(mode).sdc)
VIEWS_LOG = $(VIEWS)/logs/$(notdir $@).log

STA ?= sta

.PHONY: views views-candidate-ports check-views check-built-views check-views-read-back \
        check-views-timing clean-views

views: $(VIEWS_FILES) views-candidate-ports

# Layout
$(VIEWS)/pimd.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Parasitics, one extraction a corner
# The extractor is OpenROAD's, as in sign-off. The layout tool can't scale an
# extraction to a corner, and its own extractor reads about 3% more
# capacitance than sign-off's on this layout.
VIEWS_RCX_RULES = $(KIT_VIEWS)/rcx_patterns.rules
VIEWS_CAP_SCALE_slow := 1.12
VIEWS_CAP_SCALE_fast := 0.88

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/pimd_$(corner).spef): $(VIEWS)/pimd_%.spef: \
        $(VIEWS_DEF) flow/extract_corner.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	KIT_LEFS="$(LEFS)" VIEWS_DEF=$(VIEWS_DEF) RCX_RULES=$(VIEWS_RCX_RULES) CAP_SCALE=$(VIEWS_CAP_SCALE_$*) \
	    SPEF=$@ $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/extract_corner.tcl \
	    > $(VIEWS_LOG) 2>&1 || { tail -n 20 $(VIEWS_LOG); exit 1; }

# Abstract
$(VIEWS)/pimd.lef: $(VIEWS_DB) flow/write_abstract.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	VIEWS_DB=$< ABSTRACT_LEF=$@ $(LAYOUT) flow/write_abstract.tcl \
	    > $(VIEWS_LOG) 2>&1 || { tail -n 20 $(VIEWS_LOG); exit 1; }

# Scan-inserted netlist
$(VIEWS)/pimd.v: $(VIEWS_DB) scripts/write_netlist.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	STAGE_DB=$< NETLIST=$@ $(LAYOUT) scripts/write_netlist.tcl \
	    > $(VIEWS_LOG) 2>&1 || { tail -n 20 $(VIEWS_LOG); exit 1; }

# Constraints by mode, with the tree built
# The port budgets are placed at the slow corner, on its own extraction.
$(foreach mode,$(VIEWS_MODES),$(VIEWS)/pimd_$(mode).sdc): $(VIEWS)/pimd_%.sdc: \
        $(VIEWS_DB) $(VIEWS)/pimd_slow.spef $(SDC) flow/write_mode_sdc.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	PIMD_MODE=$* PIMD_SDC=$(SDC) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/pimd_slow.spef MODE_SDC=$@ \
	    $(LAYOUT) flow/write_mode_sdc.tcl > $(VIEWS_LOG) 2>&1 || { tail -n 20 $(VIEWS_LOG); exit 1; }

# The Liberty views are timed in the functional mode without port drivers.
$(VIEWS)/model/pimd_model.sdc: $(VIEWS_DB) $(VIEWS)/pimd_slow.spef $(SDC) flow/write_mode_sdc.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	PIMD_MODE=func PIMD_PORT_DRIVERS=0 PIMD_SDC=$(SDC) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/pimd_slow.spef \
	    MODE_SDC=$@ $(LAYOUT) flow/write_mode_sdc.tcl > $(VIEWS_LOG) 2>&1 || { tail -n 20 $(VIEWS_LOG); exit 1; }

# Liberty, one session a corner, each on its own extraction
# A session with both corners loaded can give the fast view the slow corner's
# clock-to-output.
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/pimd_$(corner).lib): $(VIEWS)/pimd_%.lib: \
        $(VIEWS_DB) $(VIEWS)/pimd_%.spef $(VIEWS)/model/pimd_model.sdc flow/write_timing_model.tcl
	mkdir -p $(@D) $(VIEWS)/logs
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/pimd_$*.spef MODEL_SDC=$(VIEWS)/model/pimd_model.sdc \
	    LIBERTY=$@ $(LAYOUT) flow/write_timing_model.tcl > $(VIEWS_LOG) 2>&1 || { tail -n 20 $(VIEWS_LOG); exit 1; }

# Candidate file ports at the slow corner, on its extraction
views-candidate-ports: $(VIEWS)/pimd_slow.spef
	$(MAKE) --no-print-directory check-candidate-ports CHECKS_DIR=$(VIEWS) \
	    CANDIDATE_DB=$(VIEWS_DB) CANDIDATE_SPEF=$(VIEWS)/pimd_slow.spef

# Read-back of every view
# The abstract, netlist and constraints are read by OpenROAD. Each Liberty view
# is then timed by OpenSTA in a session of its own, the slow one first, against
# the routed netlist at the same corner on the same extraction.
VIEWS_SDCS := func $(VIEWS)/pimd_func.sdc shift $(VIEWS)/pimd_shift.sdc model $(VIEWS)/model/pimd_model.sdc

check-views: $(VIEWS_FILES) $(VIEWS)/model/pimd_model.sdc scripts/check_views.tcl scripts/check_timing_view.tcl \
             scripts/time_routed_ports.tcl scripts/port_timing.tcl
	$(MAKE) --no-print-directory check-built-views

# The same checks on the views as they stand, with nothing rebuilt
check-built-views: check-views-read-back check-views-timing

check-views-read-back:
	KIT_LEFS="$(LEFS)" VIEWS_DEF=$(VIEWS_DEF) ABSTRACT_LEF=$(VIEWS)/pimd.lef VIEWS_NETLIST=$(VIEWS)/pimd.v \
	    VIEWS_SDCS="$(VIEWS_SDCS)" $(OPENROAD) -exit -no_splash scripts/check_views.tcl

check-views-timing:
	mkdir -p $(VIEWS)/logs $(VIEWS)/check
	set -e; slower=; for corner in $(VIEWS_CORNERS); do \
	    VIEWS_CORNER=$$corner VIEWS_NETLIST=$(VIEWS)/pimd.v VIEWS_SPEF=$(VIEWS)/pimd_$$corner.spef \
	        MODEL_SDC=$(VIEWS)/model/pimd_model.sdc FIGURES=$(VIEWS)/check/routed_$$corner.txt \
	        $(STA) -no_splash -exit scripts/time_routed_ports.tcl > $(VIEWS)/logs/routed_$$corner.log 2>&1 \
	        || { tail -n 20 $(VIEWS)/logs/routed_$$corner.log; exit 1; }; \
	    LIBERTY=$(VIEWS)/pimd_$$corner.lib VIEWS_NETLIST=$(VIEWS)/pimd.v MODEL_SDC=$(VIEWS)/model/pimd_model.sdc \
	        CHECK_DIR=$(VIEWS)/check FIGURES=$(VIEWS)/check/pimd_$$corner.txt SLOWER_FIGURES=$$slower \
	        ROUTED_FIGURES=$(VIEWS)/check/routed_$$corner.txt $(STA) -no_splash -exit scripts/check_timing_view.tcl; \
	    slower=$(VIEWS)/check/pimd_$$corner.txt; \
	done

clean-views:
	rm -rf $(VIEWS)
