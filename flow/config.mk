# Layout flow settings for pimd on ihp-sg13g2, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/../tools/tools.mk

export DESIGN_NAME = pimd
export DESIGN_NICKNAME = pimd
export PLATFORM = ihp-sg13g2
export OPENROAD_EXE = $(LAYOUT_TOOL)
export NUM_CORES
export OR_SEED = 1

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PIMD_NETLIST)
export SDC_FILE = $(FLOW_DIR)/constraints/pimd.sdc
export PIMD_MODE = layout

# Corners, with the SRAM views in both
# The SRAM Liberty comes from the kit's own folder, because the flow platform's
# copy of the 512x64 view gives A_DOUT a capacitance limit of 6.4e-14 pF, which
# no wire meets. Both copies agree otherwise.
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_LEFS = $(KIT_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(KIT_VIEWS)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                        $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds

# Floorplan
# outline.tcl turns these three into an explicit die and core, counting each
# flop at the size of its scan twin.
export CORE_UTILIZATION = 52
export PIMD_DIE_RATIO = 1.5
export CORE_MARGIN = 20
# Die in um, fixed at RTL freeze from 52% of the frozen netlist's area
export PIMD_DIE_SIZE = 2137.44 1425.06
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/gap_rows.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Synthesis leaves buffer trees for the layout to rebuild.
export REMOVE_ABC_BUFFERS = 1

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Against 0.55 and 0.70, a density of 0.62 gave the same placed slack (within
# 5 ps) and the fewest global-route edges over the derated capacity.
export PLACE_DENSITY = 0.62

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too. No buffer distance is
# given, because at 100 um the tree came out 27 levels deep, with 0.6 ns more
# latency and a quarter more cells.
export CTS_CLUSTER_SIZE = 8

# The SRAM clock pins are kept off the register tree and hung 0.8 ns ahead of it
# afterwards, because the macros' input hold at the slow corner (up to 1.05 ns)
# can't be met from registers clocked with them. Timing is repaired after that,
# on the constraints read again with the tree built.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PIMD_SDC = $(SDC_FILE)
export SRAM_CLOCK_ADVANCE = 0.8
# The hold margin is for the SRAM inputs.
export HOLD_SLACK_MARGIN = 0.1

# Fill
# Decap cells break the kit's Metal1 spacing rule (M1.b), so the rows get plain
# fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
