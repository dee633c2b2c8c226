# Database of a spliced DEF, for the flow's final steps

foreach lef $::env(KIT_LEFS) {
    read_lef $lef
}
read_def $::env(LOAD_DEF)
write_db $::env(LOAD_DB)
