# deliberate test bug: spare flop spare_g00_flop_0 stitched into a scan chain
# between two flops of the design, with their clock and scan enable, so the
# chain still shifts. The floorplan check and the scan shift check must both
# name the spare flop on the chain.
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

# A design flop fed by another flop's Q on its chain
set spare [$block findInst spare_g00_flop_0]
set flop NULL
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"
                && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            set flop $inst
        }
    }
    if {$flop ne "NULL"} {
        break
    }
}
if {$spare eq "NULL" || $flop eq "NULL"} {
    error "no spare_g00_flop_0 or no chain flop fed by a flop"
}

# Spare flop in front of it
foreach pin {SCD SCE CLK} {
    set net [[$flop findITerm $pin] getNet]
    [$spare findITerm $pin] disconnect
    [$spare findITerm $pin] connect $net
}
set link [odb::dbNet_create $block fault_spare_scan]
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $link
[$spare findITerm Q] connect $link

if {[info exists ::env(STAGE_DEF)]} {
    write_def $::env(STAGE_DEF)
} else {
    write_db $::env(STAGE_DB)
}
puts "fault: [$spare getName] stitched in front of [$flop getName]"
