# deliberate test bug: one input moved from tie net spare_g00_low_1 to
# spare_g00_low_0, which then drives nine inputs, one over the limit of
# eight. The spare check must fail.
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

set full [$block findNet spare_g00_low_0]
set other [$block findNet spare_g00_low_1]
if {$full eq "NULL" || $other eq "NULL"} {
    error "no tie nets spare_g00_low_0 and spare_g00_low_1"
}
set moved NULL
foreach iterm [$other getITerms] {
    if {[$iterm isInputSignal]} {
        set moved $iterm
        break
    }
}
if {$moved eq "NULL"} {
    error "spare_g00_low_1 drives no input"
}
$moved disconnect
$moved connect $full

if {[info exists ::env(STAGE_DEF)]} {
    write_def $::env(STAGE_DEF)
} else {
    write_db $::env(STAGE_DB)
}
puts "fault: [[$moved getInst] getName]/[[$moved getMTerm] getName] moved onto spare_g00_low_0"
