# deliberate test bug: the capture front's clock gate has its test enable (SCE)
# moved from scan_en to a tie-low net, so its bank would get no clock in shift.
# The floorplan and scan check must name the gate.
# Edits STAGE_DEF (read with LEF_FILES) or else the database STAGE_DB.

if {[info exists ::env(STAGE_DEF)]} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(STAGE_DEF)
} else {
    read_db $::env(STAGE_DB)
}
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

set enable [$gate findITerm SCE]
set was [[$enable getNet] getName]
$enable disconnect
$enable connect $low

if {[info exists ::env(STAGE_DEF)]} {
    write_def $::env(STAGE_DEF)
} else {
    write_db $::env(STAGE_DB)
}
puts "fault: SCE of [$gate getName] moved from $was to [$low getName]"
