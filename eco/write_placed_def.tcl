# DEF of a routed database without its signal wires and fill, for the floorplan check

read_db $::env(STAGE_DB)
remove_fillers
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
write_def $::env(STAGE_DEF)
