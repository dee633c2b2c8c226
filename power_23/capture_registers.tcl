# Capture port registers beside their pins
# The placer can pull a single-bit capture register (cap_valid, cap_trigger)
# hundreds of um into the core after its loads. The capture strip that the
# spare stage keeps free then covers much of the west column, and the cells
# in it lie out of a spare group's reach. Each capture port register east of
# the column goes back beside its pin; detailed placement legalizes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_edge [expr {[$core xMin] + 60 * $dbu}]
set moved 0

foreach bterm [$block getBTerms] {
    if {![string match cap_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master findMTerm CLK] ne "NULL"} {
                    if {[[$inst getBBox] xMin] > $column_edge} {
                        $inst setLocation [expr {[$core xMin] + 20 * $dbu}] $pin_y
                        incr moved
                        puts "capture register [$inst getName] moved beside [$bterm getName]"
                    }
                } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dly* [$master getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
}
puts "Capture registers: $moved moved into the west column"
