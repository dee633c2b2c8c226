# deliberate test bug: the XOR of spare group g01 removed, so the group no
# longer holds the whole mix and the spare check must fail.
# Edits STAGE_DEF (read with LEF_FILES) or else the database STAGE_DB.

if {[info exists ::env(STAGE_DEF)]} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(STAGE_DEF)
} else {
    read_db $::env(STAGE_DB)
}

set spare [[ord::get_db_block] findInst spare_g01_xor]
if {$spare eq "NULL"} {
    error "no spare_g01_xor"
}
odb::dbInst_destroy $spare

if {[info exists ::env(STAGE_DEF)]} {
    write_def $::env(STAGE_DEF)
} else {
    write_db $::env(STAGE_DB)
}
puts "fault: spare_g01_xor removed"
