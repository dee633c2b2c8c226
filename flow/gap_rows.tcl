# Rows left in the macro gaps

# cut_rows leaves a strip of rows between the halos of the two macros of a row.
# We remove it, because the power grid gives such a strip its own strap with
# via stacks from Metal1 to TopMetal1 at every rail, which takes a third of the
# vertical tracks where it stands in the gap. The soft blockage keeps cells out
# of the strip anyway.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

set gap_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set west 0
    set east 0
    foreach macro $macros {
        if {[$macro yMin] < [$box yMax] && [$macro yMax] > [$box yMin]} {
            if {[$macro xMax] <= [$box xMin]} {
                set west 1
            }
            if {[$macro xMin] >= [$box xMax]} {
                set east 1
            }
        }
    }
    if {$west && $east} {
        lappend gap_rows $row
    }
}
foreach row $gap_rows {
    odb::dbRow_destroy $row
}
puts "Removed [llength $gap_rows] rows from the macro gaps"
