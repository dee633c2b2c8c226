# deliberate test bug: sixteen delay cells in front of the D pin of one bit of the
# feeder's R0 data register (r0_data_q, which synthesis names after its copy
# centre), so read port R0 misses the clk_core period at the slow corner

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set flop NULL
foreach inst [$block getInsts] {
    if {[string match u_core.u_feeder.centre* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL" || $delay_cell eq "NULL"} {
    error "no R0 data scan flop (u_core.u_feeder.centre) or no delay cell"
}

# Delay chain at the register
set data [$flop findITerm D]
set net [$data getNet]
lassign [$flop getLocation] x y
$data disconnect
for {set stage 0} {$stage < 16} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell fault_delay_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block fault_delay_net_$stage]
    [$cell findITerm X] connect $net
}
$data connect $net

write_db $::env(STAGE_DB)
puts "fault: 16 delay cells in front of [$flop getName]/D"
