# Pterosaur-PIMD release 1.1 sign-off configuration: the functional ECO on the
# routed release 1.0 database, with 1.0's limits
include = ["signoff/pimd.limits.toml", "signoff/pimd.common.toml"]
design = "eco/design.json"
patience = 3

[vars]
flow = "build/flow"
eco = "build/eco"

# The two resets
# They reach only the reset synchronizer of their own domain, the first flop
# of the other domain's reset-state synchronizer, whose second flop samples it
# at a clock edge, and the pclk side's second copy of the core reset state,
# which only PSLVERR takes (Pterosaur-PIMD specification, The reset guard).
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q", "u_pclk_reset_sync.stage1_q", "u_pclk_reset_sync.stage2_q", "u_pclk_state_sync.stage1_q", "u_core_state_sync.stage1_q", "u_core_state_async.stage1_q", "u_core_state_async.stage2_q"]
modes = ["func"]
reason = "each reset clears the two flops of its own domain's reset synchronizer, which release it two edges after the pin rises; in the other domain it clears the first flop of the reset-state synchronizer, whose second flop passes the state on at a clock edge, and the two flops of the copy that decides PSLVERR alone"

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

# Size of the ECO, from the patch before the run (runs/eco.rst): 476 patch
# cells, 359 1.0 netlist gates left without a load, 1,247 nets touched
[[goal]]
figure = "cells_added"
max = 952

[[goal]]
figure = "cells_removed"
max = 449

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2494

# The 1.1 abstract is 1.0's, so a moved pin fails the abstract check.
[[fault]]
name = "abstract_moved_pin"
build = "python3 tests/faults/move_pin.py build/views_1_1/pimd.lef"
command = "make check-abstract"
says = "ABSTRACT DIFFERS: pin apb_paddr[0]: shapes"
needs = ["build/views/pimd.lef", "build/views_1_1/pimd.lef"]

# The ECO starts from the routed 1.0 database. Cells may be added, but no 1.0
# cell may move. The nine new flops and their seven leaf buffers join the clock
# tree, and the 1.0 gates of the changed registers' old cones are removed. The
# list is the ECO's own record (reports/frozen_except.txt of the ECO's flow
# folder), and make eco-checks compares the two.
[frozen]
start = "$flow/results/ihp-sg13g2/pimd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 is an ECO: its nine new scan flops and seven leaf buffers join the clock tree, and the 1.0 gates of the old cones of the 91 changed registers, which drive nothing after the change, are removed"
except = [
    "u_core_state_async.stage2_q$_DFF_PN0_",
    "u_core_state_async.stage1_q$_DFF_PN0_",
    "u_core.request_stage_q\\[3\\]$_DFF_PN0_",
    "u_apb_regs.core_guard_last_q$_DFFE_PN0P_",
    "u_apb_regs.index_step_q$_DFF_PN0_",
    "u_core.answer_irq_enable_q$_DFFE_PN0P_",
    "u_core.done_enable$_DFF_PN1_",
    "u_core.u_sequencer.guard_last_q$_DFFE_PN0P_",
    "u_core.irq_done$_DFF_PN0_",
    "eco_clock_leaf_0",
    "eco_clock_leaf_1",
    "eco_clock_leaf_2",
    "eco_clock_leaf_3",
    "eco_clock_leaf_4",
    "eco_clock_leaf_5",
    "eco_clock_leaf_6",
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
    "_34689_",
    "_34690_",
    "_34691_",
    "_34692_",
    "_34695_",
    "_34698_",
    "_34699_",
    "_34700_",
    "_34702_",
    "_34704_",
    "_34705_",
    "_34706_",
    "_34707_",
    "_34708_",
    "_34709_",
    "_34710_",
    "_34711_",
    "_34712_",
    "_34713_",
    "_34714_",
    "_34715_",
    "_34716_",
    "_34717_",
    "_34718_",
    "_34719_",
    "_34720_",
    "_34721_",
    "_34722_",
    "_34723_",
    "_34724_",
    "_34725_",
    "_34726_",
    "_34727_",
    "_34728_",
    "_34729_",
    "_34730_",
    "_34731_",
    "_34732_",
    "_34733_",
    "_34734_",
    "_34735_",
    "_34736_",
    "_34737_",
    "_34738_",
    "_34739_",
    "_34740_",
    "_34741_",
    "_34742_",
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
    "_36402_",
    "_36405_",
    "_36406_",
    "_36414_",
    "_36426_",
    "_36427_",
    "_36428_",
    "_36430_",
    "_36431_",
    "_36432_",
    "_36433_",
    "_36434_",
    "_36435_",
    "_36436_",
    "_36437_",
    "_36438_",
    "_36439_",
    "_36440_",
    "_36461_",
    "_36463_",
    "_36464_",
    "_36466_",
    "_36467_",
    "_36468_",
    "_36469_",
    "_36470_",
    "_36471_",
    "_36472_",
    "_36475_",
    "_36477_",
    "_36478_",
    "_36479_",
    "_36480_",
    "_36481_",
    "_36483_",
    "_36484_",
    "_36485_",
    "_36486_",
    "_36487_",
    "_36488_",
    "_36489_",
    "_36490_",
    "_36491_",
    "_36493_",
    "_36494_",
    "_36496_",
    "_36497_",
    "_36499_",
    "_36500_",
    "_36501_",
    "_36508_",
    "_36509_",
    "_36512_",
    "_36514_",
    "_36515_",
    "_36516_",
    "_36517_",
    "_36519_",
    "_36520_",
    "_36522_",
    "_36523_",
    "_36526_",
    "_36527_",
    "_36528_",
    "_36529_",
    "_36531_",
    "_36532_",
    "_36533_",
    "_36534_",
    "_36535_",
    "_36536_",
    "_36537_",
    "_36540_",
    "_36541_",
    "_36542_",
    "_36543_",
    "_36544_",
    "_36546_",
    "_36547_",
    "_36548_",
    "_36637_",
    "_36638_",
    "_36639_",
    "_36640_",
    "_36641_",
    "_36642_",
    "_36643_",
    "_36644_",
    "_36645_",
    "_36646_",
    "_36647_",
    "_36648_",
    "_36650_",
    "_36651_",
    "_36655_",
    "_36656_",
    "_36657_",
    "_36658_",
    "_36659_",
    "_36660_",
    "_36661_",
    "_36662_",
    "_36663_",
    "_36664_",
    "_36667_",
    "_36668_",
    "_36670_",
    "_36671_",
    "_36672_",
    "_36677_",
    "_36678_",
    "_36681_",
    "_36682_",
    "_36685_",
    "_36686_",
    "_36689_",
    "_36690_",
    "_36692_",
    "_36693_",
    "_36696_",
    "_36697_",
    "_36698_",
    "_36701_",
    "_36702_",
    "_36706_",
    "_36707_",
    "_36710_",
    "_36711_",
    "_36712_",
    "_36713_",
    "_36714_",
    "_36715_",
    "_36717_",
    "_36718_",
    "_36719_",
    "_36720_",
    "_36721_",
    "_36722_",
    "_36723_",
    "_36724_",
    "_36725_",
    "_36726_",
    "_36727_",
    "_36737_",
    "_36738_",
    "_36739_",
    "_36741_",
    "_36742_",
    "_36743_",
    "_36751_",
    "_36752_",
    "_36753_",
    "_36754_",
    "_36755_",
    "_39267_",
    "_39268_",
    "_39270_",
    "_39271_",
    "_39272_",
    "_39273_",
    "_42852_",
    "_44182_",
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
    "_65791_",
    "_65998_",
    "_65999_",
    "_66001_",
    "_66003_",
    "_66004_",
    "_66011_",
    "_66012_",
    "_66013_",
    "_66014_",
    "_66015_",
    "_66016_",
    "_66515_",
    "_66516_",
    "_66517_",
    "_66518_",
    "_66519_",
    "_66520_",
    "_66521_",
    "_66522_",
    "_66523_",
    "_66524_",
    "_66529_",
    "_66530_",
    "_66534_",
    "_66548_",
    "_66549_",
    "_66550_",
    "_66553_",
    "_66554_",
    "_66555_",
    "_66559_",
    "_66560_",
    "_66561_",
    "_66562_",
    "_66563_",
    "_66578_",
    "_66610_",
    "_66740_",
    "_66847_",
    "_66848_",
    "_66855_",
    "_66856_",
    "_66857_",
    "_66858_",
    "_66859_",
    "_66860_",
    "_66861_",
    "_66862_",
    "_66880_",
    "_66881_",
    "_66882_",
    "_66883_",
    "_66884_",
    "_66885_",
    "_66886_",
    "_66887_",
    "_66888_",
    "fanout13475",
    "rebuffer11754",
    "rebuffer11793",
    "rebuffer11806",
    "rebuffer11810",
    "rebuffer11811",
    "rebuffer11813",
    "rebuffer11980",
    "rebuffer12075",
    "rebuffer12174",
    "rebuffer12265",
    "rebuffer12378",
    "rebuffer12383",
    "rebuffer12434",
    "rebuffer12838",
    "rebuffer12846",
    "rebuffer6080",
    "rebuffer6459",
    "rebuffer6507",
    "rebuffer6508",
    "rebuffer7527",
    "rebuffer7544",
    "rebuffer8203",
    "rebuffer8204",
    "rebuffer8469",
    "rebuffer8602",
    "rebuffer8684",
    "rebuffer8685",
    "rebuffer8990",
    "rebuffer8993",
    "rebuffer8994",
    "rebuffer8996",
    "rebuffer8997",
    "rebuffer8998",
    "rebuffer9003",
    "rebuffer9700",
    "rebuffer9701",
    "remap14036",
]
