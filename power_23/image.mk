# Picture of the 2.3 layout, included by power_23/power.mk after power_23/spare.mk

POWER_IMAGE_DEF ?= $(POWER_SPARE_RESULTS)/6_final.def
POWER_GATED_FLOPS := $(POWER_SPARE_WORK)/gated_flops.txt

.PHONY: power-image power-gated-flops

power-image: $(POWER_SPARE_WORK)/pimd.png

power-gated-flops: $(POWER_GATED_FLOPS)

# Flops behind the clock gates, traced from each gate's GCLK through the tree
$(POWER_GATED_FLOPS): $(POWER_SPARE_RESULTS)/6_final.odb scripts/gated_flops.tcl
	KIT_LEFS="$(LEFS)" GATED_DEF=$(POWER_IMAGE_DEF) GATED_FLOPS=$@ \
	    $(OPENROAD) -exit -no_splash scripts/gated_flops.tcl > $(@D)/gated_flops.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(@D)/gated_flops.log; exit 1; }
	grep '^GATED:' $(@D)/gated_flops.log

# Spare groups ringed, and the flops on the free clock in a darker shade
$(POWER_SPARE_WORK)/pimd.png: $(POWER_SPARE_RESULTS)/6_final.odb $(POWER_GATED_FLOPS) flow/image.py
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(POWER_IMAGE_DEF) LEF_FILES="$(LEFS)" IMAGE=$@ \
	    IMAGE_SPARE_GROUPS=1 IMAGE_SPARE_LABEL="spare cell groups of release 2.3" IMAGE_GATED=$(POWER_GATED_FLOPS) \
	    $(KLAYOUT) -z -nc -rx -r flow/image.py
