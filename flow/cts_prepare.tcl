# SRAM clock pins off the register tree

# The tree is built for the registers alone. The SRAM clock pins wait on a net
# without a driver until cts.tcl hangs them on an earlier point of the tree.
set block [ord::get_db_block]
set sram_clock [odb::dbNet_create $block sram_clock]
$sram_clock setSigType CLOCK

set root [[$block findBTerm clk_core] getNet]
set detached 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne $root} {
        error "[$inst getName]/A_CLK is on [[$pin getNet] getName], not on the clk_core port's net"
    }
    $pin disconnect
    $pin connect $sram_clock
    incr detached
}
puts "SRAM clock: $detached A_CLK pins taken off clk_core"
