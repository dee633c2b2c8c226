# Scan flops in place of the synthesized ones

# OpenROAD's scan_replace crashes on this kit once the power grid is built, and
# the twins have two more pins than the flops, so each flop is rebuilt by odb
# under its own name with the same connections. SCD is stitched after the first
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    set twin [$db findMaster [regsub {^sg13g2_d} [[$inst getMaster] getName] sg13g2_sd]]
    if {$twin eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
}

puts "Scan: [llength $flops] flops swapped for scan flops"
