# Pterosaur-PIMD release 1.1 sign-off configuration: the functional ECO on the
# routed release 1.0 database, with 1.0's limits
include = ["signoff/pimd.limits.toml", "signoff/pimd.common.toml"]
design = "eco/design.json"
patience = 3

[vars]
flow = "build/flow"
eco = "build/eco"

# modes, with release 1.0's clk_core period
[[mode]]
name = "func"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/pimd.sdc"]
vars = { PIMD_MODE = "shift" }

[files]
synth = "$eco/synth/pimd.v"
def = "$eco/flow/results/ihp-sg13g2/pimd/base/6_final.def"
gds = "$eco/flow/results/ihp-sg13g2/pimd/base/6_final.gds"

# Size of the ECO, from the patch before the run (runs/eco.rst): 189 patch
# cells, 119 1.0 netlist gates left without a load, 473 nets touched
[[goal]]
figure = "cells_added"
max = 378

[[goal]]
figure = "cells_removed"
max = 149

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 946

# The 1.1 abstract is 1.0's, so a moved pin fails the abstract check.
[[fault]]
name = "abstract_moved_pin"
build = "python3 tests/faults/move_pin.py build/views_1_1/pimd.lef"
command = "make check-abstract"
says = "ABSTRACT DIFFERS: pin apb_paddr[0]: shapes"
needs = ["build/views/pimd.lef", "build/views_1_1/pimd.lef"]

# The ECO starts from the routed 1.0 database. Cells may be added, but no 1.0
# cell may move. The three new flops and their two leaf buffers join the clock
# tree, and the 1.0 gates of the changed registers' old cones are removed. The
# list is the ECO's own record (reports/frozen_except.txt of the ECO's flow
# folder), and make eco-checks compares the two.
[frozen]
start = "$flow/results/ihp-sg13g2/pimd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO: its three new scan flops and two leaf buffers join the clock tree, and the 1.0 gates of the old cones of the 38 changed registers, which drive nothing after the change, are removed"
except = [
    "u_core.answer_irq_enable_q$_DFFE_PN0P_",
    "u_core.done_enable$_DFF_PN1_",
    "u_core.irq_done$_DFF_PN0_",
    "eco_clock_leaf_0",
    "eco_clock_leaf_1",
    "_34484_",
    "_34552_",
    "_34553_",
    "_34554_",
    "_34555_",
    "_34556_",
    "_34557_",
    "_34558_",
    "_34559_",
    "_34560_",
    "_34561_",
    "_34562_",
    "_34563_",
    "_34564_",
    "_34565_",
    "_35093_",
    "_35094_",
    "_35095_",
    "_35096_",
    "_35097_",
    "_35098_",
    "_35099_",
    "_35100_",
    "_35101_",
    "_35102_",
    "_35103_",
    "_35106_",
    "_35107_",
    "_35108_",
    "_35109_",
    "_35110_",
    "_35580_",
    "_35582_",
    "_35583_",
    "_35584_",
    "_35585_",
    "_39267_",
    "_39268_",
    "_39270_",
    "_39271_",
    "_39272_",
    "_39273_",
    "_46610_",
    "_46611_",
    "_46612_",
    "_46613_",
    "_46615_",
    "_46616_",
    "_46617_",
    "_46618_",
    "_46619_",
    "_46620_",
    "_46621_",
    "_46622_",
    "_46623_",
    "_46624_",
    "_46625_",
    "_46626_",
    "_46627_",
    "_46628_",
    "_46629_",
    "_46630_",
    "_52678_",
    "_52679_",
    "_52680_",
    "_52681_",
    "_52682_",
    "_52683_",
    "_52684_",
    "_52685_",
    "_52686_",
    "_52687_",
    "_52688_",
    "_52689_",
    "_52690_",
    "_52691_",
    "_52692_",
    "_52693_",
    "_52694_",
    "_52695_",
    "_52696_",
    "_65744_",
    "_65745_",
    "_65746_",
    "_65747_",
    "_65748_",
    "_65749_",
    "_66515_",
    "_66516_",
    "_66517_",
    "_66518_",
    "_66520_",
    "_66521_",
    "_66522_",
    "_66524_",
    "_66529_",
    "_66530_",
    "_66858_",
    "_66859_",
    "_66860_",
    "_66861_",
    "_66862_",
    "_66881_",
    "_66882_",
    "_66883_",
    "_66884_",
    "_66885_",
    "_66886_",
    "_66887_",
    "_66888_",
    "rebuffer11811",
    "rebuffer11813",
    "rebuffer12378",
    "rebuffer12434",
    "rebuffer12838",
    "rebuffer12846",
    "rebuffer6459",
    "rebuffer8990",
    "rebuffer8993",
    "rebuffer8994",
    "rebuffer8996",
    "rebuffer8997",
    "rebuffer8998",
    "remap14036"
]
