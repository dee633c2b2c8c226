# deliberate test bug: the capture front's clock gate has its enable (GATE)
# moved to a tie-low net, so the capture registers behind it never load. The
# equivalence check with 2.2's RTL must find the difference.

read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# A tie-low net of the design, not of a spare group
set low NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo" && ![string match spare_* [$inst getName]]} {
        set low [[$inst findITerm L_LO] getNet]
        if {$low ne "NULL"} {
            break
        }
    }
}
set gate [$block findInst u_core.u_capture.u_clock_gate.u_cell]
if {$gate eq "NULL" || $low eq "NULL"} {
    error "no capture clock gate or no tie-low net of the design"
}

set enable [$gate findITerm GATE]
set was [[$enable getNet] getName]
$enable disconnect
$enable connect $low
write_db $::env(STAGE_DB)
puts "fault: GATE of [$gate getName] moved from $was to [$low getName]"
