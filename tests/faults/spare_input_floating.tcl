# deliberate test bug: the scan enable (SCE) of spare flop spare_g00_flop_1 taken
# off its tie net and left floating. The floorplan, scan shift and spare checks
# must each report the untied input.
# Edits STAGE_DEF (read with LEF_FILES) or else the database STAGE_DB.

if {[info exists ::env(STAGE_DEF)]} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(STAGE_DEF)
} else {
    read_db $::env(STAGE_DB)
}

set spare [[ord::get_db_block] findInst spare_g00_flop_1]
if {$spare eq "NULL" || [[$spare findITerm SCE] getNet] eq "NULL"} {
    error "no spare_g00_flop_1 with SCE on a net"
}
set tie [[[$spare findITerm SCE] getNet] getName]
[$spare findITerm SCE] disconnect

if {[info exists ::env(STAGE_DEF)]} {
    write_def $::env(STAGE_DEF)
} else {
    write_db $::env(STAGE_DB)
}
puts "fault: SCE of [$spare getName] taken off $tie"
