# SRAM clock advance, for the clock tree stage

# Not sourced by the flow yet. Run alone on a placed database, it lists the
# SRAM clock pins that the tree stage will take off the register tree.
#
# The kit's SRAM input hold at the slow corner is 0.85 ns on A_ADDR and up to
# 1.05 ns on A_DIN and A_BM, which a register clocked together with the macro
# cannot meet. Each A_CLK will therefore hang on a point of the clk_core tree
# about 0.8 ns ahead of the mean latency of its interface registers. The read
# path pays for it: clock to A_DOUT is 7.07 ns with the late derate, so about
# 1.5 ns stay for the wire and the read register's setup.
#
# The steps planned for the tree stage:
#   1. Before clock_tree_synthesis, move the six A_CLK pins to a net of their
#      own, so that the tree builder balances the registers alone.
#   2. After the tree, join each A_CLK to the tree net near the macro whose
#      slow-corner arrival comes nearest to its registers' mean less 0.8 ns.
#   3. Time setup and hold at the SRAM pins at both corners, and trim the SRAM
#      branch with delay cells where hold is still short.

set advance 0.8

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [$inst findITerm A_CLK]
    puts [format "%-40s A_CLK on %-12s target arrival: registers' mean less %.1f ns" \
        [$inst getName] [[$clock getNet] getName] $advance]
}
