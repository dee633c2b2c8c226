# deliberate test bug: input A of spare_g00_nand2_0, in a group that release
# 2.2 does not use, moved off its tie net onto the net that the used spare
# flop spare_g15_flop_0 drives. The cell is then used but not in the record,
# in a group held to the whole mix, and the spare check must fail.
# Edits STAGE_DEF (read with LEF_FILES).

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(STAGE_DEF)
set block [ord::get_db_block]

set spare [$block findInst spare_g00_nand2_0]
set flop [$block findInst spare_g15_flop_0]
if {$spare eq "NULL" || $flop eq "NULL" || [[$flop findITerm Q] getNet] eq "NULL"} {
    error "no spare_g00_nand2_0, or no spare_g15_flop_0 driving a net"
}
set net [[$flop findITerm Q] getNet]
[$spare findITerm A] disconnect
[$spare findITerm A] connect $net

write_def $::env(STAGE_DEF)
puts "fault: spare_g00_nand2_0/A moved onto [$net getName]"
