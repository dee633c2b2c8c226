# Release 1.1: the functional ECO on the routed 1.0 database, included by the Makefile
#
# The 1.0 sources stay as they are. The ECO's RTL and bench are the patches in
# eco/, applied to a copy of the sources in build/eco/src.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-src

# Patched copy of the RTL and the testbench
eco-src: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	set -e; for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch; done
	touch $@
