# deliberate test bug: the irq_done scan flop's SCE sits on a tie-low net, so the
# flop takes its functional input in shift and the chain through it is broken.
# The scan tracer follows SCD alone and misses this; the shift simulation must not.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

set flop NULL
set low NULL
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match u_core.u_sequencer.irq_done* [$inst getName]] && [string match sg13g2_sdf* $master]} {
        set flop $inst
    }
    if {$master eq "sg13g2_tielo" && $low eq "NULL"} {
        set low [[$inst findITerm L_LO] getNet]
    }
}
if {$flop eq "NULL" || $low eq "NULL"} {
    error "no irq_done scan flop or no tie-low net in $::env(STAGE_DB)"
}

set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
write_db $::env(STAGE_DB)
puts "fault: SCE of [$flop getName] on [$low getName]"
